module l2tlb_array2m (
  input           clk,
  input           rst_n,
  input           scan_en,
  input           enable_2m,

  input  [2:0]    issue_op,
  input  [5:0]    issue_index,
  input  [18:0]   issue_tag,
  input  [1:0]    issue_space,
  input  [15:0]   issue_vmid,
  input  [15:0]   issue_asid,
  input           issue_global,
  input  [30:0]   issue_ppn,
  input  [3:0]    issue_perm,
  input  [3:0]    issue_attr,
  input           issue_inject,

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
  localparam GROUPS = 8;
  localparam GROUP_SETS = SETS / GROUPS;

  reg reset_n_q;

  always @(posedge clk)
    reset_n_q <= rst_n;

  // input register, edge I+1

  reg  [2:0]  op_1;
  reg  [5:0]  index_1;
  reg  [18:0] tag_1;
  reg  [1:0]  space_1;
  reg  [15:0] vmid_1;
  reg  [15:0] asid_1;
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
    tag_1 <= issue_tag;
    space_1 <= issue_space;
    vmid_1 <= issue_vmid;
    asid_1 <= issue_asid;
    global_1 <= issue_global;
    ppn_1 <= issue_ppn;
    perm_1 <= issue_perm;
    attr_1 <= issue_attr;
    inject_1 <= issue_inject;
  end

  // valid and lru bits of the set, edge I+2

  reg  [2:0]  op_2;
  reg         read_2;
  reg  [5:0]  index_2;
  reg  [18:0] tag_2;
  reg  [1:0]  space_2;
  reg  [15:0] vmid_2;
  reg  [15:0] asid_2;
  reg         global_2;
  reg  [30:0] ppn_2;
  reg  [3:0]  perm_2;
  reg  [3:0]  attr_2;
  reg         inject_2;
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
      read_2 <= 1'b0;
    end else begin
      op_2 <= op_1;
      read_2 <= read_1;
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
    tag_2 <= tag_1;
    space_2 <= space_1;
    vmid_2 <= vmid_1;
    asid_2 <= asid_1;
    global_2 <= global_1;
    ppn_2 <= ppn_1;
    perm_2 <= perm_1;
    attr_2 <= attr_1;
    inject_2 <= inject_1;
    valid_2 <= valid_bits[index_1*2 +: 2];
    lru_2 <= lru_bits[index_1];
  end

  // sram read at I+2, fill write at I+4

  reg          write_3;
  reg  [5:0]   index_3;
  reg          fill_way_3;
  reg  [95:0]  kept_3;
  wire [255:0] write_word;
  wire [255:0] read_word;

  sram_64x256 u_sram (
    .clk        (clk),
    .enable     (read_1 | write_3),
    .write      (write_3),
    .address    (write_3 ? index_3 : index_1),
    .write_data (write_word),
    .read_data  (read_word)
  );

  // compare, parity and way choice, edge I+3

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

      wire same_context = (space == space_2) & (vmid == vmid_2);
      wire same_tag = tag == tag_2;
      wire same_asid = asid == asid_2;

      assign live[w] = read_2 & valid_2[w] & (check == parity);
      assign corrupt[w] = read_2 & valid_2[w] & (check != parity);
      assign hit_way[w] = live[w] & same_context & same_tag & (is_global | same_asid);
      assign same_page[w] = live[w] & same_context & same_tag & (is_global | global_2 | same_asid);
      assign address_match[w] = live[w] & same_context & same_tag;
      assign asid_match[w] = live[w] & same_context & ~is_global & same_asid;
      assign vmid_match[w] = live[w] & same_context;
    end
  endgenerate

  wire lookup_2 = op_2 == OP_LOOKUP;
  wire fill_2 = op_2 == OP_FILL;

  // same page, else an invalid way, else the lru way
  wire fill_way = same_page[1] |
                  (~same_page[0] & live[0] & ~live[1]) |
                  (~same_page[0] & live[0] & live[1] & lru_2);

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

  wire [1:0]   hit_select = hit_way & {2{lookup_2 & enable_2m}};
  wire         hit_2 = |hit_select;
  wire [38:0]  hit_entry = ({39{hit_select[0]}} & read_word[92:54]) | ({39{hit_select[1]}} & read_word[220:182]);

  reg          hit_3;
  reg          hit_way_3;
  reg  [30:0]  ppn_3;
  reg  [3:0]   perm_3;
  reg  [3:0]   attr_3;
  reg          flush_3;
  reg  [1:0]   clear_3;
  wire         kept_clk;

  always @(posedge clk) begin
    if (!reset_n_q) begin
      hit_3 <= 1'b0;
      write_3 <= 1'b0;
      flush_3 <= 1'b0;
      clear_3 <= 2'd0;
    end else begin
      hit_3 <= hit_2;
      write_3 <= fill_2;
      flush_3 <= op_2 == OP_FLUSH;
      clear_3 <= clear_2;
    end
  end

  always @(posedge clk) begin
    hit_way_3 <= hit_select[1];
    fill_way_3 <= fill_way;
    index_3 <= index_2;
    ppn_3 <= hit_entry[30:0];
    perm_3 <= hit_entry[34:31];
    attr_3 <= hit_entry[38:35];
  end

  // the other way is written back from the probe
  clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (fill_2),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always @(posedge kept_clk)
    kept_3 <= fill_way ? read_word[95:0] : read_word[223:128];

  // the new entry comes from stage 2, which holds the fill through the two idle cycles behind it
  wire [92:0] new_data = {attr_2, perm_2, ppn_2, global_2, space_2, asid_2, vmid_2, tag_2};
  wire [2:0]  new_parity = {^new_data[92:62], ^new_data[61:31], ^new_data[30:0] ^ inject_2};
  wire [95:0] new_entry = {new_parity, new_data};

  assign write_word = fill_way_3 ? {32'd0, new_entry, 32'd0, kept_3} : {32'd0, kept_3, 32'd0, new_entry};

  assign result_hit = hit_3;
  assign result_ppn = ppn_3;
  assign result_perm = perm_3;
  assign result_attr = attr_3;

  // valid and lru flops, written at I+4

  wire [GROUPS-1:0] group_clk;

  genvar g;
  genvar s;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      wire touched = (index_3[5:3] == g) & (write_3 | hit_3 | (|clear_3));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (touched | flush_3 | ~reset_n_q),
        .test_enable (scan_en),
        .gated_clk   (group_clk[g])
      );

      for (s = 0; s < GROUP_SETS; s = s + 1) begin : g_set
        localparam integer SET = g * GROUP_SETS + s;

        reg  [1:0] valid_q;
        reg        lru_q;
        wire       selected = index_3 == SET[5:0];
        wire [1:0] filled = {write_3 & fill_way_3, write_3 & ~fill_way_3};

        always @(posedge group_clk[g]) begin
          if (!reset_n_q | flush_3) begin
            valid_q <= 2'd0;
          end else if (selected) begin
            valid_q <= (valid_q & ~clear_3) | filled;
          end
        end

        always @(posedge group_clk[g]) begin
          if (!reset_n_q) begin
            lru_q <= 1'b0;
          end else if (selected & write_3) begin
            lru_q <= ~fill_way_3;
          end else if (selected & hit_3) begin
            lru_q <= ~hit_way_3;
          end
        end

        assign valid_bits[SET*2 +: 2] = valid_q;
        assign lru_bits[SET] = lru_q;
      end
    end
  endgenerate

endmodule
