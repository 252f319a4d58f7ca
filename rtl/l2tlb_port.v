module l2tlb_port (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          req_valid,
  output         req_ready,
  input  [79:0]  req_data,
  output         rsp_valid,
  input          rsp_ready,
  output [63:0]  rsp_data,

  output         head_valid,
  output [79:0]  head_data,
  input          head_pop,
  output         credit_ok,

  input          rsp_push,
  input  [63:0]  rsp_push_data,
  output [3:0]   rsp_count,
  output         rsp_pop
);

  localparam DEPTH = 12;
  localparam STORE = DEPTH - 1;

  reg reset_n_q;

  always @(posedge clk)
    reset_n_q <= rst_n;

  // request skid buffer

  reg         ready_q;
  reg         head_valid_q;
  reg  [79:0] head_data_q;
  reg         skid_valid_q;
  reg  [79:0] skid_data_q;
  wire        head_clk;
  wire        skid_clk;

  wire accept = req_valid & ready_q;
  wire head_free = ~head_valid_q | head_pop;
  wire head_load = head_free & (skid_valid_q | accept);
  wire skid_load = accept & ~head_free;
  wire head_valid_next = ~head_free | skid_valid_q | accept;
  wire skid_valid_next = (skid_valid_q & ~head_pop) | skid_load;

  always @(posedge clk) begin
    if (!reset_n_q) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // ready falls with the unit's reset input, a cycle ahead of the rest, so
  // that no request is taken at the edge at which the skid buffer clears
  always @(posedge clk)
    ready_q <= rst_n & reset_n_q & ~skid_valid_next;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge head_clk)
    head_data_q <= skid_valid_q ? skid_data_q : req_data;

  always @(posedge skid_clk)
    skid_data_q <= req_data;

  assign req_ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_data = head_data_q;

  // response fifo, output register ahead of the store

  // the reserved bits 63:60 are zero and are not stored
  reg         out_valid_q;
  reg  [59:0] out_data_q;
  reg  [59:0] out_data_next;
  reg  [59:0] store_read;
  wire [60*STORE-1:0] store_data;
  reg  [3:0]  read_ptr_q;
  reg  [3:0]  write_ptr_q;
  reg  [3:0]  count_q;
  reg  [3:0]  credits_q;
  reg         credit_ok_q;
  wire        out_clk;
  wire [STORE-1:0] store_clk;

  // the occupancy counts the output register too, so the store is empty when
  // the count equals out_valid_q
  wire store_empty = count_q == {3'd0, out_valid_q};

  // rsp_ready arrives late, so it only selects between next states that are
  // formed without it
  wire pop = out_valid_q & rsp_ready;
  wire out_free = ~out_valid_q | rsp_ready;
  wire out_load = out_free & (~store_empty | rsp_push);
  wire from_store = out_free & ~store_empty;
  wire push_store = rsp_push & ~(out_free & store_empty);

  wire [3:0] read_ptr_next = (read_ptr_q == STORE - 1) ? 4'd0 : read_ptr_q + 4'd1;
  wire [3:0] write_ptr_next = (write_ptr_q == STORE - 1) ? 4'd0 : write_ptr_q + 4'd1;
  wire [3:0] count_up = count_q + 4'd1;
  wire [3:0] count_down = count_q - 4'd1;
  wire [3:0] count_held = rsp_push ? count_up : count_q;
  wire [3:0] count_popped = rsp_push ? count_q : count_down;
  wire [3:0] credits_up = credits_q + 4'd1;
  wire [3:0] credits_down = credits_q - 4'd1;
  wire [3:0] credits_held = head_pop ? credits_up : credits_q;
  wire [3:0] credits_popped = head_pop ? credits_q : credits_down;
  wire       credit_ok_held = head_pop ? (credits_q < DEPTH - 1) : (credits_q < DEPTH);
  wire       credit_ok_popped = head_pop ? (credits_q < DEPTH) : (credits_down < DEPTH);

  always @(posedge clk) begin
    if (!reset_n_q) begin
      out_valid_q <= 1'b0;
      read_ptr_q <= 4'd0;
      write_ptr_q <= 4'd0;
      count_q <= 4'd0;
      credits_q <= 4'd0;
      credit_ok_q <= 1'b1;
    end else begin
      out_valid_q <= ~out_free | out_load;
      if (from_store)
        read_ptr_q <= read_ptr_next;
      if (push_store)
        write_ptr_q <= write_ptr_next;
      count_q <= pop ? count_popped : count_held;
      credits_q <= pop ? credits_popped : credits_held;
      credit_ok_q <= pop ? credit_ok_popped : credit_ok_held;
    end
  end

  // one-hot read of the store
  integer k;

  always @(*) begin
    store_read = 60'd0;
    for (k = 0; k < STORE; k = k + 1)
      store_read = store_read | ({60{read_ptr_q == k[3:0]}} & store_data[k*60 +: 60]);
    out_data_next = store_empty ? rsp_push_data[59:0] : store_read;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk)
    out_data_q <= out_data_next;

  // every push writes the entry at the write pointer, which only moves when
  // the push stays in the store, so the entry gates do not wait for rsp_ready
  genvar i;
  generate
    for (i = 0; i < STORE; i = i + 1) begin : g_store
      reg [59:0] entry_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rsp_push & (write_ptr_q == i)),
        .test_enable (scan_en),
        .gated_clk   (store_clk[i])
      );

      always @(posedge store_clk[i])
        entry_q <= rsp_push_data[59:0];

      assign store_data[i*60 +: 60] = entry_q;
    end
  endgenerate

  assign rsp_valid = out_valid_q;
  assign rsp_data = {4'd0, out_data_q};
  assign credit_ok = credit_ok_q;
  assign rsp_count = count_q;
  assign rsp_pop = pop;

endmodule
