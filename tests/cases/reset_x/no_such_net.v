module no_such_net;

  // a net that the design does not have, so elaboration stops
  initial
    force reset_x_tb.dut.no_such_net = 1'b0;

endmodule
