module l2tlb_bank_lru_update #(
  parameter WAYS = 8
) (
  input  [6:0]      state,
  input  [WAYS-1:0] touch,
  output [6:0]      next
);

  wire [7:0] touched;

  genvar way;
  genvar node;
  generate
    for (way = 0; way < 8; way = way + 1) begin : g_way
      if (way < WAYS) begin : g_used
        assign touched[way] = touch[way];
      end else begin : g_unused
        assign touched[way] = 1'b0;
      end
    end

    // every node on the touched way's path points away from it
    for (node = 0; node < 7; node = node + 1) begin : g_node
      localparam LEVEL  = (node == 0) ? 0 : ((node < 3) ? 1 : 2);
      localparam SPAN   = 8 >> LEVEL;
      localparam LOW    = (node + 1 - (1 << LEVEL)) * SPAN;
      localparam MIDDLE = LOW + SPAN / 2;
      wire lower_touched = |touched[MIDDLE-1:LOW];
      wire upper_touched = |touched[LOW+SPAN-1:MIDDLE];
      assign next[node] = lower_touched | (state[node] & ~upper_touched);
    end
  endgenerate

endmodule
