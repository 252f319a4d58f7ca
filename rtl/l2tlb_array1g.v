module l2tlb_array1g (
  input           clk,
  input           rst_n,
  input           scan_en,
  input           enable_1g,

  input  [3:0]    probe_lookup,
  input  [279:0]  probe_key,

  input           g1_fill,
  input           g1_inval,
  input           g1_flush,
  input  [1:0]    g1_kind,
  input  [69:0]   g1_key,
  input           g1_global,
  input  [39:0]   g1_ppn,
  input  [3:0]    g1_perm,
  input  [3:0]    g1_attr,

  output [3:0]    result_hit,
  output [87:0]   result_ppn,
  output [15:0]   result_perm,
  output [15:0]   result_attr
);

  localparam ENTRIES = 8;

  localparam KIND_ADDRESS = 2'd0;
  localparam KIND_ASID = 2'd1;
  localparam KIND_VMID = 2'd2;

  reg reset_n_q;

  always @(posedge clk)
    reset_n_q <= rst_n;

  // entries

  reg  [ENTRIES-1:0] valid_q;
  reg  [2:0]         victim_q;
  wire [ENTRIES-1:0] entry_global;
  wire [ENTRIES*18-1:0] entry_vpn;
  wire [ENTRIES*2-1:0]  entry_space;
  wire [ENTRIES*16-1:0] entry_vmid;
  wire [ENTRIES*16-1:0] entry_asid;
  wire [ENTRIES*30-1:0] entry_data;

  wire [1:0]  fill_space = g1_key[69:68];
  wire [15:0] fill_vmid = g1_key[67:52];
  wire [15:0] fill_asid = g1_key[51:36];
  wire [17:0] fill_vpn = g1_key[35:18];

  wire [ENTRIES-1:0] same_page;
  wire [ENTRIES-1:0] killed;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_match
      wire same_context = (entry_space[e*2 +: 2] == fill_space) & (entry_vmid[e*16 +: 16] == fill_vmid);
      wire same_vpn = entry_vpn[e*18 +: 18] == fill_vpn;
      wire same_asid = entry_asid[e*16 +: 16] == fill_asid;
      reg  kill;

      always @(*) begin
        case (g1_kind)
          KIND_ADDRESS:
            kill = same_context & same_vpn;
          KIND_ASID:
            kill = same_context & same_asid & ~entry_global[e];
          KIND_VMID:
            kill = same_context;
          default:
            kill = 1'b1;
        endcase
      end

      assign same_page[e] = valid_q[e] & same_context & same_vpn & (same_asid | entry_global[e] | g1_global);
      assign killed[e] = (g1_inval & kill) | g1_flush;
    end
  endgenerate

  // same page, else the first invalid entry, else the round-robin victim

  reg [ENTRIES-1:0] first_same;
  reg [ENTRIES-1:0] first_free;
  integer i;

  always @(*) begin
    first_same = {ENTRIES{1'b0}};
    first_free = {ENTRIES{1'b0}};
    for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
      if (same_page[i])
        first_same = {{ENTRIES-1{1'b0}}, 1'b1} << i;
      if (!valid_q[i])
        first_free = {{ENTRIES-1{1'b0}}, 1'b1} << i;
    end
  end

  wire               use_same = |same_page;
  wire               use_free = ~use_same & (|first_free);
  wire               use_victim = ~use_same & ~use_free;
  wire [ENTRIES-1:0] victim = {{ENTRIES-1{1'b0}}, 1'b1} << victim_q;
  wire [ENTRIES-1:0] chosen = use_same ? first_same : (use_free ? first_free : victim);
  wire [ENTRIES-1:0] written = {ENTRIES{g1_fill}} & chosen;

  // a global fill can cover several entries of one page, so all but one are cleared
  wire [ENTRIES-1:0] merged = {ENTRIES{g1_fill}} & same_page & ~first_same;

  always @(posedge clk) begin
    if (!reset_n_q) begin
      valid_q <= {ENTRIES{1'b0}};
      victim_q <= 3'd0;
    end else begin
      valid_q <= (valid_q & ~killed & ~merged) | written;
      if (g1_fill & use_victim)
        victim_q <= victim_q + 3'd1;
    end
  end

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      reg         global_q;
      reg  [17:0] vpn_q;
      reg  [1:0]  space_q;
      reg  [15:0] vmid_q;
      reg  [15:0] asid_q;
      reg  [29:0] data_q;
      wire        entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (written[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        global_q <= g1_global;
        vpn_q <= fill_vpn;
        space_q <= fill_space;
        vmid_q <= fill_vmid;
        asid_q <= fill_asid;
        data_q <= {g1_attr, g1_perm, g1_ppn[39:18]};
      end

      assign entry_global[e] = global_q;
      assign entry_vpn[e*18 +: 18] = vpn_q;
      assign entry_space[e*2 +: 2] = space_q;
      assign entry_vmid[e*16 +: 16] = vmid_q;
      assign entry_asid[e*16 +: 16] = asid_q;
      assign entry_data[e*30 +: 30] = data_q;
    end
  endgenerate

  // compare ports, one per lane, on the merge's copy of the key at I+2. the
  // matching entry is registered and read after I+3, so an entry written at
  // I+3 does not count as a hit and the lookup, marked seen, misses instead

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_lane
      wire [69:0] key = probe_key[b*70 +: 70];
      reg         hit_3;
      reg  [ENTRIES-1:0] match_3;
      reg  [ENTRIES-1:0] match;
      reg  [29:0] data;
      integer     n;

      always @(*) begin
        for (n = 0; n < ENTRIES; n = n + 1)
          match[n] = valid_q[n] & ~written[n] &
                     (entry_vpn[n*18 +: 18] == key[35:18]) &
                     (entry_space[n*2 +: 2] == key[69:68]) &
                     (entry_vmid[n*16 +: 16] == key[67:52]) &
                     (entry_global[n] | (entry_asid[n*16 +: 16] == key[51:36]));
      end

      always @(posedge clk) begin
        if (!reset_n_q)
          hit_3 <= 1'b0;
        else
          hit_3 <= probe_lookup[b] & enable_1g & (|match);
      end

      always @(posedge clk)
        match_3 <= match;

      always @(*) begin
        data = 30'd0;
        for (n = 0; n < ENTRIES; n = n + 1)
          data = data | ({30{match_3[n]}} & entry_data[n*30 +: 30]);
      end

      assign result_hit[b] = hit_3;
      assign result_ppn[b*22 +: 22] = data[21:0];
      assign result_perm[b*4 +: 4] = data[25:22];
      assign result_attr[b*4 +: 4] = data[29:26];
    end
  endgenerate

endmodule
