module l2tlb_missq_cover (
  input [69:0] key,
  input [69:0] fill_key,
  input [1:0] fill_size,
  input fill_global,
  output covered
);

  wire context_equal = (key[69:52] == fill_key[69:52]);
  wire asid_equal = (key[51:36] == fill_key[51:36]);
  wire high_equal = (key[35:18] == fill_key[35:18]);
  wire middle_equal = (key[17:9] == fill_key[17:9]);
  wire low_equal = (key[8:0] == fill_key[8:0]);

  assign covered = context_equal & high_equal
                 & (fill_global | asid_equal)
                 & ((fill_size == 2'd2) | middle_equal)
                 & ((fill_size != 2'd0) | low_equal);

endmodule
