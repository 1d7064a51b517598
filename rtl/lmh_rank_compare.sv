// Candidate order: valid first, then the higher logit, then the lower engine row
module lmh_rank_compare (
  input  logic [45:0] a,
  input  logic [45:0] b,
  output logic        a_first
);

  logic        a_sign;
  logic        b_sign;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        magnitude_greater;
  logic        magnitude_less;
  logic        logit_greater;
  logic        logit_equal;
  logic        row_less;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_magnitude = a[30:0];
  assign b_magnitude = b[30:0];

  // Logits are finite and never -0, so sign and magnitude order them
  assign magnitude_greater = a_magnitude > b_magnitude;
  assign magnitude_less = a_magnitude < b_magnitude;
  assign logit_greater = (a_sign != b_sign) ? b_sign : (a_sign ? magnitude_less : magnitude_greater);
  assign logit_equal = a[31:0] == b[31:0];
  assign row_less = a[44:32] < b[44:32];

  assign a_first = a[45] && (!b[45] || logit_greater || (logit_equal && row_less));

endmodule
