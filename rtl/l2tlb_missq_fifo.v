module l2tlb_missq_fifo (
  input clk,
  input reset,
  input scan_en,

  input push,
  input [81:0] push_data,
  input push_seen,
  input fill_written,
  input [69:0] fill_key,
  input [1:0] fill_size,
  input fill_global,
  input pop,

  output head_valid,
  output [81:0] head_data,
  output head_seen,
  output [3:0] count
);

  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count_q;
  reg [7:0] seen_q;
  wire [655:0] store;
  wire [7:0] slot_covered;

  // entries
  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      wire slot_write = push & (write_pointer == slot);
      wire slot_clk;
      reg [81:0] data_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk)
        data_q <= push_data;

      assign store[slot*82 +: 82] = data_q;

      l2tlb_missq_cover u_cover (
        .key         (data_q[69:0]),
        .fill_key    (fill_key),
        .fill_size   (fill_size),
        .fill_global (fill_global),
        .covered     (slot_covered[slot])
      );
    end
  endgenerate

  // seen marks, set only where the fill being written covers the entry
  wire [7:0] slot_mark = {8{fill_written}} & slot_covered;

  integer index;

  always @(posedge clk) begin
    for (index = 0; index < 8; index = index + 1) begin
      if (reset)
        seen_q[index] <= 1'b0;
      else if (push && write_pointer == index[2:0])
        seen_q[index] <= push_seen;
      else if (slot_mark[index])
        seen_q[index] <= 1'b1;
    end
  end

  // pointers and occupancy
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count_q <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      if (push & ~pop)
        count_q <= count_q + 4'd1;
      else if (pop & ~push)
        count_q <= count_q - 4'd1;
    end
  end

  // the head's mark includes a fill written in this cycle
  assign head_valid = (count_q != 4'd0);
  assign head_data = store[read_pointer*82 +: 82];
  assign head_seen = seen_q[read_pointer] | slot_mark[read_pointer];
  assign count = count_q;

endmodule
