module l2tlb_bank_state #(
  parameter WAYS = 8
) (
  input             clk,
  input             scan_en,
  input  [15:0]     read_high,
  input  [15:0]     read_low,
  output [WAYS-1:0] read_valid,
  output [6:0]      read_lru,
  input             write_all,
  input             write_enable,
  input  [7:0]      write_index,
  input  [WAYS-1:0] write_valid,
  input  [6:0]      write_lru
);

  localparam WIDTH = WAYS + 7;

  // one clock-gated row of valid and LRU bits per set
  wire [WIDTH-1:0] row_bits [0:255];
  wire [15:0]      write_high = {16{write_enable}} & (16'd1 << write_index[7:4]);
  wire [15:0]      write_low = 16'd1 << write_index[3:0];

  genvar set;
  generate
    for (set = 0; set < 256; set = set + 1) begin : g_set
      l2tlb_bank_row #(
        .WIDTH (WIDTH)
      ) u_row (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (write_all | (write_high[set / 16] & write_low[set % 16])),
        .data    ({write_lru, write_valid}),
        .q       (row_bits[set])
      );
    end
  endgenerate

  // read by one-hot AND-OR, low nibble within each group of 16 sets, then the group
  reg [WIDTH-1:0] group_bits;
  reg [WIDTH-1:0] read_bits;
  integer         group;
  integer         row;

  always @* begin
    read_bits = {WIDTH{1'b0}};
    for (group = 0; group < 16; group = group + 1) begin
      group_bits = {WIDTH{1'b0}};
      for (row = 0; row < 16; row = row + 1)
        group_bits = group_bits | (row_bits[16*group + row] & {WIDTH{read_low[row]}});
      read_bits = read_bits | (group_bits & {WIDTH{read_high[group]}});
    end
  end

  assign read_valid = read_bits[WAYS-1:0];
  assign read_lru   = read_bits[WIDTH-1:WAYS];

endmodule
