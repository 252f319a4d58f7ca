module l2tlb_bank_lru_victim #(
  parameter WAYS = 8
) (
  input  [6:0]      state,
  output [WAYS-1:0] victim
);

  // nodes in heap order (node n has children 2n+1 and 2n+2), a set bit
  // pointing at the upper half. a node whose upper half holds no way points
  // at its lower half, so six or seven ways never give a missing victim.
  wire [6:0] upper;

  genvar node;
  genvar way;
  generate
    for (node = 0; node < 7; node = node + 1) begin : g_node
      localparam LEVEL  = (node == 0) ? 0 : ((node < 3) ? 1 : 2);
      localparam SPAN   = 8 >> LEVEL;
      localparam LOW    = (node + 1 - (1 << LEVEL)) * SPAN;
      localparam MIDDLE = LOW + SPAN / 2;
      if (MIDDLE < WAYS) begin : g_used
        assign upper[node] = state[node];
      end else begin : g_unused
        assign upper[node] = 1'b0;
      end
    end

    for (way = 0; way < WAYS; way = way + 1) begin : g_way
      localparam [2:0] CODE = way;
      localparam       NODE_MIDDLE = 1 + way / 4;
      localparam       NODE_LEAF   = 3 + way / 2;
      assign victim[way] = (upper[0] == CODE[2])
                         & (upper[NODE_MIDDLE] == CODE[1])
                         & (upper[NODE_LEAF] == CODE[0]);
    end
  endgenerate

endmodule
