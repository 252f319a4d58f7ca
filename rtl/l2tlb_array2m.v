module l2tlb_array2m (
  input           clk,
  input           rst_n,
  input           scan_en,
  input           enable_2m,

  input  [2:0]    issue_op,
  input  [5:0]    issue_index,
  input           issue_global,
  input  [30:0]   issue_ppn,
  input  [3:0]    issue_perm,
  input  [3:0]    issue_attr,
  input           issue_inject,

  input  [18:0]   probe_tag,
  input  [1:0]    probe_space,
  input  [15:0]   probe_vmid,
  input  [15:0]   probe_asid,

  output          result_hit,
  output [30:0]   result_ppn,
  output [3:0]    result_perm,
  output [3:0]    result_attr
);

  localparam OP_NONE = 3'd0;
  localparam OP_LOOKUP = 3'd1;
  localparam OP_FILL = 3'd2;
  localparam OP_INVALIDATE = 3'd3;
  localparam OP_SWEEP_ASID = 3'd4;
  localparam OP_SWEEP_VMID = 3'd5;
  localparam OP_FLUSH = 3'd6;

  localparam SETS = 64;

  reg reset_n_q;

  always @(posedge clk)
    reset_n_q <= rst_n;

  // input register, edge I+1

  // nothing enters the lane in the two cycles after a fill, so this register
  // holds the fill's set and data until its write at I+4
  reg  [2:0]  op_1;
  reg  [5:0]  index_1;
  reg         global_1;
  reg  [30:0] ppn_1;
  reg  [3:0]  perm_1;
  reg  [3:0]  attr_1;
  reg         inject_1;
  wire        input_clk;

  always @(posedge clk) begin
    if (!reset_n_q)
      op_1 <= OP_NONE;
    else
      op_1 <= issue_op;
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (issue_op != OP_NONE),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    index_1 <= issue_index;
    global_1 <= issue_global;
    ppn_1 <= issue_ppn;
    perm_1 <= issue_perm;
    attr_1 <= issue_attr;
    inject_1 <= issue_inject;
  end

  // valid and lru bits of the set, edge I+2

  reg  [2:0]  op_2;
  reg  [5:0]  index_2;
  reg  [1:0]  valid_2;
  reg         lru_2;
  wire        stage_2_clk;

  wire [2*SETS-1:0] valid_bits;
  wire [SETS-1:0]   lru_bits;

  wire read_1 = ((op_1 == OP_LOOKUP) & enable_2m) |
                (op_1 == OP_FILL) |
                (op_1 == OP_INVALIDATE) |
                (op_1 == OP_SWEEP_ASID) |
                (op_1 == OP_SWEEP_VMID);

  always @(posedge clk) begin
    if (!reset_n_q) begin
      op_2 <= OP_NONE;
      valid_2 <= 2'd0;
    end else begin
      op_2 <= op_1;
      valid_2 <= valid_bits[index_1*2 +: 2] & {2{read_1}};
    end
  end

  clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (op_1 != OP_NONE),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  always @(posedge stage_2_clk) begin
    index_2 <= index_1;
    lru_2 <= lru_bits[index_1];
  end

  // sram read at I+2, fill reread at I+3 and write at I+4, all at index_1

  reg          write_3;
  reg  [5:0]   index_3;
  reg          fill_way_3;
  wire [255:0] write_word;
  wire [255:0] read_word;

  wire lookup_2 = op_2 == OP_LOOKUP;
  wire fill_2 = op_2 == OP_FILL;

  sram_64x256 u_sram (
    .clk        (clk),
    .enable     (read_1 | fill_2 | write_3),
    .write      (write_3),
    .address    (index_1),
    .write_data (write_word),
    .read_data  (read_word)
  );

  // compare on the merge's key, parity and way choice, edge I+3

  wire [1:0] live;
  wire [1:0] corrupt;
  wire [1:0] hit_way;
  wire [1:0] same_page;
  wire [1:0] address_match;
  wire [1:0] asid_match;
  wire [1:0] vmid_match;

  genvar w;
  generate
    for (w = 0; w < 2; w = w + 1) begin : g_way
      wire [95:0]  entry = read_word[w*128 +: 96];
      wire [18:0]  tag = entry[18:0];
      wire [15:0]  vmid = entry[34:19];
      wire [15:0]  asid = entry[50:35];
      wire [1:0]   space = entry[52:51];
      wire         is_global = entry[53];
      wire [2:0]   parity = entry[95:93];
      wire [2:0]   check = {^entry[92:62], ^entry[61:31], ^entry[30:0]};

      wire same_context = (space == probe_space) & (vmid == probe_vmid);
      wire same_tag = tag == probe_tag;
      wire same_asid = asid == probe_asid;

      assign live[w] = valid_2[w] & (check == parity);
      assign corrupt[w] = valid_2[w] & (check != parity);
      assign hit_way[w] = live[w] & same_context & same_tag & (is_global | same_asid);
      assign same_page[w] = live[w] & same_context & same_tag & (is_global | global_1 | same_asid);
      assign address_match[w] = live[w] & same_context & same_tag;
      assign asid_match[w] = live[w] & same_context & ~is_global & same_asid;
      assign vmid_match[w] = live[w] & same_context;
    end
  endgenerate

  // the lower way of the same page, else the lower invalid way, else the lru way
  wire fill_way = ~same_page[0] & (same_page[1] | (live[0] & ~live[1]) | (live[0] & live[1] & lru_2));

  reg  [1:0] clear_2;

  // a global fill can cover both ways of one page, so the way not written is cleared
  always @(*) begin
    case (op_2)
      OP_FILL:
        clear_2 = corrupt | (same_page & {~fill_way, fill_way});
      OP_INVALIDATE:
        clear_2 = corrupt | address_match;
      OP_SWEEP_ASID:
        clear_2 = corrupt | asid_match;
      OP_SWEEP_VMID:
        clear_2 = corrupt | vmid_match;
      default:
        clear_2 = corrupt;
    endcase
  end

  // two live ways never hold one page, so the data is chosen by way 1 alone
  // and is don't-care without a hit
  wire [38:0]  hit_entry = hit_way[1] ? read_word[220:182] : read_word[92:54];

  reg          hit_3;
  reg          hit_way_3;
  reg  [30:0]  ppn_3;
  reg  [3:0]   perm_3;
  reg  [3:0]   attr_3;
  reg          flush_3;
  reg  [1:0]   clear_3;

  always @(posedge clk) begin
    if (!reset_n_q) begin
      hit_3 <= 1'b0;
      write_3 <= 1'b0;
      flush_3 <= 1'b0;
      clear_3 <= 2'd0;
    end else begin
      hit_3 <= lookup_2 & (|hit_way);
      write_3 <= fill_2;
      flush_3 <= op_2 == OP_FLUSH;
      clear_3 <= clear_2;
    end
  end

  always @(posedge clk) begin
    hit_way_3 <= hit_way[1];
    fill_way_3 <= fill_way;
    index_3 <= index_2;
    ppn_3 <= hit_entry[30:0];
    perm_3 <= hit_entry[34:31];
    attr_3 <= hit_entry[38:35];
  end

  // the new entry from the held input register and the merge's key, the
  // other way as reread at I+3
  wire [92:0] new_data = {attr_1, perm_1, ppn_1, global_1, probe_space, probe_asid, probe_vmid, probe_tag};
  wire [2:0]  new_parity = {^new_data[92:62], ^new_data[61:31], ^new_data[30:0] ^ inject_1};
  wire [95:0] new_entry = {new_parity, new_data};

  assign write_word = fill_way_3 ? {32'd0, new_entry, 32'd0, read_word[95:0]} :
                                   {32'd0, read_word[223:128], 32'd0, new_entry};

  assign result_hit = hit_3;
  assign result_ppn = ppn_3;
  assign result_perm = perm_3;
  assign result_attr = attr_3;

  // valid and lru flops, written at I+4, one clock gate a set

  wire [1:0] filled = {write_3 & fill_way_3, write_3 & ~fill_way_3};
  wire       kill = ~reset_n_q | flush_3;
  wire       touched = write_3 | hit_3 | (|clear_3);
  wire       lru_write = write_3 | hit_3;
  wire       lru_next = write_3 ? ~fill_way_3 : ~hit_way_3;

  genvar s;
  generate
    for (s = 0; s < SETS; s = s + 1) begin : g_set
      reg  [1:0] valid_q;
      reg        lru_q;
      wire       set_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (kill | (touched & (index_3 == s))),
        .test_enable (scan_en),
        .gated_clk   (set_clk)
      );

      // a flush keeps the lru bit
      always @(posedge set_clk) begin
        valid_q <= {2{~kill}} & ((valid_q & ~clear_3) | filled);
        if (!reset_n_q)
          lru_q <= 1'b0;
        else if (lru_write)
          lru_q <= lru_next;
      end

      assign valid_bits[s*2 +: 2] = valid_q;
      assign lru_bits[s] = lru_q;
    end
  endgenerate

endmodule
