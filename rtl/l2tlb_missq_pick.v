module l2tlb_missq_pick (
  input [15:0] request,
  input [15:0] upper,
  output any,
  output [3:0] index,
  output [15:0] grant
);

  // lowest request above the last grant, else the lowest request, both
  // found in parallel
  wire [15:0] high = request & upper;

  reg [15:0] first_high;
  reg [15:0] first_any;
  reg taken_high;
  reg taken_any;
  integer slot;

  always @* begin
    taken_high = 1'b0;
    taken_any = 1'b0;
    for (slot = 0; slot < 16; slot = slot + 1) begin
      first_high[slot] = high[slot] & ~taken_high;
      taken_high = taken_high | high[slot];
      first_any[slot] = request[slot] & ~taken_any;
      taken_any = taken_any | request[slot];
    end
  end

  wire [15:0] first = taken_high ? first_high : first_any;

  reg [3:0] first_index;

  always @* begin
    first_index = 4'd0;
    for (slot = 0; slot < 16; slot = slot + 1)
      if (first[slot])
        first_index = first_index | slot[3:0];
  end

  assign any = taken_any;
  assign index = first_index;
  assign grant = first;

endmodule
