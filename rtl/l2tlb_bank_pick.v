module l2tlb_bank_pick #(
  parameter WIDTH = 8
) (
  input  [WIDTH-1:0] request,
  output [WIDTH-1:0] grant,
  output             any
);

  wire [WIDTH:0] below;

  assign below[0] = 1'b0;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
      assign below[bit_index + 1] = below[bit_index] | request[bit_index];
      assign grant[bit_index] = request[bit_index] & ~below[bit_index];
    end
  endgenerate

  assign any = below[WIDTH];

endmodule
