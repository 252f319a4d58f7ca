module unknown_ready;

  // one core's ready unknown well after the reset, as from a flop without one
  initial begin
    wait (reset_x_tb.edges == 20);
    force reset_x_tb.dut.core2_req_ready = 1'bx;
  end

endmodule
