module early_valid;

  // one core's response valid high for two cycles while the reset is held
  initial begin
    wait (reset_x_tb.edges == 6);
    force reset_x_tb.dut.core1_rsp_valid = 1'b1;
    wait (reset_x_tb.edges == 8);
    release reset_x_tb.dut.core1_rsp_valid;
  end

endmodule
