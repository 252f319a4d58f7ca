module l2tlb_bank_row #(
  parameter WIDTH = 15
) (
  input                  clk,
  input                  scan_en,
  input                  enable,
  input      [WIDTH-1:0] data,
  output reg [WIDTH-1:0] q
);

  wire row_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always @(posedge row_clk)
    q <= data;

endmodule
