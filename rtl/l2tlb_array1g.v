module l2tlb_array1g (
  input           clk,
  input           rst_n,
  input           scan_en,
  input           enable_1g,

  input  [3:0]    lookup_valid,
  input  [279:0]  lookup_key,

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

  // compare ports, one per lane, result at I+3

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_lane
      reg         lookup_1;
      reg  [51:0] key_1;
      reg         hit_2;
      reg  [29:0] data_2;
      reg         hit_3;
      reg  [29:0] data_3;
      wire        key_clk;
      reg  [ENTRIES-1:0] match;
      reg  [29:0] data;
      integer     n;

      always @(posedge clk) begin
        if (!reset_n_q) begin
          lookup_1 <= 1'b0;
          hit_2 <= 1'b0;
          hit_3 <= 1'b0;
        end else begin
          lookup_1 <= lookup_valid[b] & enable_1g;
          hit_2 <= |match;
          hit_3 <= hit_2;
        end
      end

      clock_gate u_key_gate (
        .clk         (clk),
        .enable      (lookup_valid[b]),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
      );

      // space, vmid, asid and vpn[35:18]
      always @(posedge key_clk)
        key_1 <= {lookup_key[b*70+36 +: 34], lookup_key[b*70+18 +: 18]};

      always @(*) begin
        data = 30'd0;
        for (n = 0; n < ENTRIES; n = n + 1) begin
          match[n] = lookup_1 & valid_q[n] &
                     (entry_vpn[n*18 +: 18] == key_1[17:0]) &
                     (entry_space[n*2 +: 2] == key_1[51:50]) &
                     (entry_vmid[n*16 +: 16] == key_1[49:34]) &
                     (entry_global[n] | (entry_asid[n*16 +: 16] == key_1[33:18]));
          data = data | ({30{match[n]}} & entry_data[n*30 +: 30]);
        end
      end

      always @(posedge clk) begin
        data_2 <= data;
        data_3 <= data_2;
      end

      assign result_hit[b] = hit_3;
      assign result_ppn[b*22 +: 22] = data_3[21:0];
      assign result_perm[b*4 +: 4] = data_3[25:22];
      assign result_attr[b*4 +: 4] = data_3[29:26];
    end
  endgenerate

endmodule
