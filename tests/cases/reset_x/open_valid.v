module open_valid;

  // the walker request valid left undriven
  initial
    force reset_x_tb.dut.walker_req_valid = 1'bz;

endmodule
