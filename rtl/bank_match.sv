// Directory way tag match
module bank_match
  import fisher_pkg::*;
(
  input  state_t state,
  input  logic [TAG_BITS-1:0] entry_tag,
  input  logic uncorrectable,
  input  logic [TAG_BITS-1:0] tag,
  output logic match
);

  assign match = state != ST_I && !uncorrectable && entry_tag == tag;

endmodule
