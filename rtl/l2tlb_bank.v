module l2tlb_bank #(
  parameter WAYS = 8
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [3:0]   scan_in,
  output     [3:0]   scan_out,
  input              issue_valid,
  input      [2:0]   issue_op,
  input      [7:0]   issue_index,
  input      [25:0]  issue_tag,
  input      [1:0]   issue_space,
  input      [15:0]  issue_vmid,
  input      [15:0]  issue_asid,
  input              issue_global,
  input      [39:0]  issue_ppn,
  input      [3:0]   issue_perm,
  input      [3:0]   issue_attr,
  input              issue_inject,
  output reg         result_hit,
  output reg [39:0]  result_ppn,
  output reg [3:0]   result_perm,
  output reg [3:0]   result_attr,
  input      [128:0] feed_in,
  output     [128:0] feed_out
);

  localparam OP_LOOKUP     = 3'd1;
  localparam OP_FILL       = 3'd2;
  localparam OP_INVALIDATE = 3'd3;
  localparam OP_SWEEP_ASID = 3'd4;
  localparam OP_SWEEP_VMID = 3'd5;
  localparam OP_FLUSH      = 3'd6;

  assign feed_out = feed_in;
  assign scan_out = 4'b0000;

  // local reset
  reg  rst_n_local;
  wire reset = ~rst_n_local;

  always @(posedge clk)
    rst_n_local <= rst_n;

  // bank input register (I+1), with the set index also predecoded for the
  // 256:1 read of the valid and LRU bits
  reg        in_valid;
  reg [2:0]  in_op;
  reg [7:0]  in_index;
  reg [15:0] in_high;
  reg [15:0] in_low;
  reg [25:0] in_tag;
  reg [1:0]  in_space;
  reg [15:0] in_vmid;
  reg [15:0] in_asid;
  reg        in_global;
  reg [39:0] in_ppn;
  reg [3:0]  in_perm;
  reg [3:0]  in_attr;
  reg        in_inject;

  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_op    <= 3'd0;
    end else begin
      in_valid <= issue_valid;
      in_op    <= issue_op;
    end
  end

  always @(posedge clk) begin
    in_index  <= issue_index;
    in_high   <= 16'd1 << issue_index[7:4];
    in_low    <= 16'd1 << issue_index[3:0];
    in_tag    <= issue_tag;
    in_space  <= issue_space;
    in_vmid   <= issue_vmid;
    in_asid   <= issue_asid;
    in_global <= issue_global;
    in_ppn    <= issue_ppn;
    in_perm   <= issue_perm;
    in_attr   <= issue_attr;
    in_inject <= issue_inject;
  end

  wire in_lookup     = in_valid & (in_op == OP_LOOKUP);
  wire in_fill       = in_valid & (in_op == OP_FILL);
  wire in_invalidate = in_valid & (in_op == OP_INVALIDATE);
  wire in_sweep_asid = in_valid & (in_op == OP_SWEEP_ASID);
  wire in_sweep_vmid = in_valid & (in_op == OP_SWEEP_VMID);
  wire in_flush      = in_valid & (in_op == OP_FLUSH);
  wire in_read       = in_lookup | in_fill | in_invalidate | in_sweep_asid | in_sweep_vmid;

  // write port of the valid and LRU bits, driven from the update register at I+4
  reg              update_write;
  reg              update_flush;
  reg              update_fill;
  reg  [7:0]       update_index;
  reg  [WAYS-1:0]  update_valid;
  reg  [WAYS-1:0]  update_touch;
  reg  [6:0]       update_lru;
  reg  [111:0]     update_entry;

  wire             write_all = reset | update_flush;
  wire [WAYS-1:0]  write_valid = update_valid & {WAYS{~write_all}};
  wire [6:0]       touched_lru;
  wire [6:0]       write_lru = touched_lru & {7{~write_all}};

  l2tlb_bank_lru_update #(
    .WAYS (WAYS)
  ) u_lru_update (
    .state (update_lru),
    .touch (update_touch),
    .next  (touched_lru)
  );

  // valid and LRU bits of every set
  wire [WAYS-1:0] state_valid;
  wire [6:0]      state_lru;

  l2tlb_bank_state #(
    .WAYS (WAYS)
  ) u_state (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_high    (in_high),
    .read_low     (in_low),
    .read_valid   (state_valid),
    .read_lru     (state_lru),
    .write_all    (write_all),
    .write_enable (update_write),
    .write_index  (update_index),
    .write_valid  (write_valid),
    .write_lru    (write_lru)
  );

  // forward the write at this edge to the operations behind it. only fills
  // have bubbles behind them, so a probe right after an invalidation, parity
  // clear or hit in its set would otherwise see stale bits. the forwarded
  // bits are taken ahead of the row bus and its buffering.
  wire in_same_set = update_write & (update_index == in_index);

  // probe register (I+2), alongside the SRAM address latch
  reg             probe_lookup;
  reg             probe_fill;
  reg             probe_invalidate;
  reg             probe_sweep_asid;
  reg             probe_sweep_vmid;
  reg             probe_flush;
  reg [7:0]       probe_index;
  reg [25:0]      probe_tag;
  reg [1:0]       probe_space;
  reg [15:0]      probe_vmid;
  reg [15:0]      probe_asid;
  reg             probe_global;
  reg [39:0]      probe_ppn;
  reg [3:0]       probe_perm;
  reg [3:0]       probe_attr;
  reg             probe_inject;
  reg [WAYS-1:0]  probe_valid;
  reg [6:0]       probe_lru;

  always @(posedge clk) begin
    if (reset) begin
      probe_lookup     <= 1'b0;
      probe_fill       <= 1'b0;
      probe_invalidate <= 1'b0;
      probe_sweep_asid <= 1'b0;
      probe_sweep_vmid <= 1'b0;
      probe_flush      <= 1'b0;
    end else begin
      probe_lookup     <= in_lookup;
      probe_fill       <= in_fill;
      probe_invalidate <= in_invalidate;
      probe_sweep_asid <= in_sweep_asid;
      probe_sweep_vmid <= in_sweep_vmid;
      probe_flush      <= in_flush;
    end
  end

  wire probe_clk;

  clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always @(posedge probe_clk) begin
    probe_index  <= in_index;
    probe_tag    <= in_tag;
    probe_space  <= in_space;
    probe_vmid   <= in_vmid;
    probe_asid   <= in_asid;
    probe_global <= in_global;
    probe_ppn    <= in_ppn;
    probe_perm   <= in_perm;
    probe_attr   <= in_attr;
    probe_inject <= in_inject;
    probe_valid  <= update_flush ? {WAYS{1'b0}} : (in_same_set ? update_valid : state_valid);
    probe_lru    <= update_flush ? 7'd0 : (in_same_set ? touched_lru : state_lru);
  end

  wire            probe_same_set = update_write & (update_index == probe_index);
  wire [WAYS-1:0] probe_valid_now = update_flush ? {WAYS{1'b0}} : (probe_same_set ? update_valid : probe_valid);
  wire [6:0]      probe_lru_now = update_flush ? 7'd0 : (probe_same_set ? touched_lru : probe_lru);

  // ways: SRAM and compare
  wire [7:0]         sram_address = update_fill ? update_index : in_index;
  wire [WAYS-1:0]    match;
  wire [WAYS-1:0]    parity_error;
  wire [48*WAYS-1:0] match_data;

  genvar way;
  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_way
      wire         sram_write = update_fill & update_touch[way];
      wire [127:0] read_data;

      sram_256x128 u_sram (
        .clk        (clk),
        .enable     (in_read | sram_write),
        .write      (sram_write),
        .address    (sram_address),
        .write_data ({16'd0, update_entry}),
        .read_data  (read_data)
      );

      l2tlb_bank_way u_compare (
        .entry        (read_data[111:0]),
        .valid        (probe_valid_now[way]),
        .lookup       (probe_lookup),
        .fill         (probe_fill),
        .invalidate   (probe_invalidate),
        .sweep_asid   (probe_sweep_asid),
        .sweep_vmid   (probe_sweep_vmid),
        .tag          (probe_tag),
        .space        (probe_space),
        .vmid         (probe_vmid),
        .asid         (probe_asid),
        .fill_global  (probe_global),
        .match        (match[way]),
        .parity_error (parity_error[way]),
        .match_data   (match_data[48*way +: 48])
      );
    end
  endgenerate

  // lookup data is selected by the field match alone, which settles well
  // before parity, and zeroed late unless exactly one way matches and passes
  // parity. a second match can only come from a corrupted entry.
  wire [WAYS-1:0]    lowest_match;
  wire               any_match;
  wire [48*WAYS-1:0] match_columns;
  wire [47:0]        match_word;

  l2tlb_bank_pick #(
    .WIDTH (WAYS)
  ) u_pick_match (
    .request (match),
    .grant   (lowest_match),
    .any     (any_match)
  );

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin : g_data_bit
      for (way = 0; way < WAYS; way = way + 1) begin : g_way
        assign match_columns[bit_index*WAYS + way] = match_data[48*way + bit_index];
      end
      assign match_word[bit_index] = |match_columns[bit_index*WAYS +: WAYS];
    end
  endgenerate

  wire            single_match = ~|(match & ~lowest_match);
  wire [WAYS-1:0] hit = match & ~parity_error & {WAYS{probe_lookup & single_match}};
  wire            hit_any = |hit;
  wire [47:0]     hit_word = match_word & {48{hit_any}};

  // fill way: same page, else first invalid, else pseudo-LRU victim
  wire [WAYS-1:0] lowest_free;
  wire [WAYS-1:0] victim;
  wire            any_free;

  l2tlb_bank_pick #(
    .WIDTH (WAYS)
  ) u_pick_free (
    .request (~probe_valid_now),
    .grant   (lowest_free),
    .any     (any_free)
  );

  l2tlb_bank_lru_victim #(
    .WAYS (WAYS)
  ) u_lru_victim (
    .state  (probe_lru_now),
    .victim (victim)
  );

  wire [WAYS-1:0] fill_way = any_match ? lowest_match : (any_free ? lowest_free : victim);
  wire [WAYS-1:0] written = fill_way & {WAYS{probe_fill}};

  // a fill also clears every other way that one lookup could match together
  // with the new entry (a global entry and one with an ASID)
  wire [WAYS-1:0] cleared = (match & {WAYS{~probe_lookup}}) | parity_error;
  wire [WAYS-1:0] valid_next = (probe_valid_now & ~cleared) | written;
  wire            write_next = probe_fill | probe_invalidate | probe_sweep_asid | probe_sweep_vmid
                             | hit_any | (|parity_error);

  // result and update registers (I+3)
  always @(posedge clk) begin
    if (reset) begin
      result_hit   <= 1'b0;
      update_write <= 1'b0;
      update_flush <= 1'b0;
      update_fill  <= 1'b0;
    end else begin
      result_hit   <= hit_any;
      update_write <= write_next;
      update_flush <= probe_flush;
      update_fill  <= probe_fill;
    end
  end

  always @(posedge clk) begin
    result_attr  <= hit_word[47:44];
    result_perm  <= hit_word[43:40];
    result_ppn   <= hit_word[39:0];
    update_index <= probe_index;
    update_valid <= valid_next;
    update_touch <= hit | written;
    update_lru   <= probe_lru_now;
  end

  // fill word
  wire [108:0] probe_entry = {probe_attr, probe_perm, probe_ppn, probe_global,
                              probe_space, probe_asid, probe_vmid, probe_tag};
  wire [2:0]   probe_parity = {^probe_entry[108:74], ^probe_entry[73:37], ^probe_entry[36:0] ^ probe_inject};
  wire         entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (probe_fill),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk)
    update_entry <= {probe_parity, probe_entry};

endmodule
