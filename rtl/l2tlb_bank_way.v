module l2tlb_bank_way (
  input  [111:0] entry,
  input          valid,
  input          lookup,
  input          fill,
  input          invalidate,
  input          sweep_asid,
  input          sweep_vmid,
  input  [25:0]  tag,
  input  [1:0]   space,
  input  [15:0]  vmid,
  input  [15:0]  asid,
  input          fill_global,
  output         match,
  output         parity_error,
  output [47:0]  match_data
);

  wire [25:0] entry_tag    = entry[25:0];
  wire [15:0] entry_vmid   = entry[41:26];
  wire [15:0] entry_asid   = entry[57:42];
  wire [1:0]  entry_space  = entry[59:58];
  wire        entry_global = entry[60];

  wire tag_equal     = entry_tag == tag;
  wire context_equal = (entry_space == space) & (entry_vmid == vmid);
  wire asid_equal    = entry_asid == asid;
  wire page_equal    = context_equal & tag_equal;

  wire lookup_match     = page_equal & (entry_global | asid_equal);
  wire fill_match       = page_equal & (entry_global | fill_global | asid_equal);
  wire sweep_asid_match = context_equal & asid_equal & ~entry_global;

  // stored fields only, parity is applied by the caller
  assign match = valid & ((lookup & lookup_match)
                        | (fill & fill_match)
                        | (invalidate & page_equal)
                        | (sweep_asid & sweep_asid_match)
                        | (sweep_vmid & context_equal));

  // even parity over three slices, checked on lookups
  wire parity_bad = (^{entry[109], entry[36:0]})
                  | (^{entry[110], entry[73:37]})
                  | (^{entry[111], entry[108:74]});

  assign parity_error = lookup & valid & parity_bad;

  // attr, perm and ppn, through a select that leaves out the other operations
  wire lookup_select = valid & lookup & lookup_match;

  assign match_data = entry[108:61] & {48{lookup_select}};

endmodule
