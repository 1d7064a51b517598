// Exact product of two E4M3 values in units of 2^-18, as value x 2^(4 x coarse).
// The low two bits of the exponent sum are applied here already, and a negative
// product is given as the ones' complement of its magnitude.
module lmh_e4m3_product (
  input  logic [7:0]  weight,
  input  logic [7:0]  hidden,
  output logic [10:0] value,
  output logic [2:0]  coarse,
  output logic        negative,
  output logic        nan
);

  logic       weight_normal;
  logic       hidden_normal;
  logic [3:0] weight_significand;
  logic [3:0] hidden_significand;
  logic [3:0] weight_exponent;
  logic [3:0] hidden_exponent;
  logic [7:0] magnitude;
  logic [4:0] shift;
  logic [10:0] aligned;

  // Subnormals (exponent 0) have no hidden one and the exponent of 1
  assign weight_normal = weight[6:3] != 4'd0;
  assign hidden_normal = hidden[6:3] != 4'd0;
  assign weight_significand = {weight_normal, weight[2:0]};
  assign hidden_significand = {hidden_normal, hidden[2:0]};
  assign weight_exponent = weight_normal ? weight[6:3] : 4'd1;
  assign hidden_exponent = hidden_normal ? hidden[6:3] : 4'd1;

  // Product magnitude x 2^shift, shift = e_w + e_h - 2 (0 to 28)
  assign magnitude = weight_significand * hidden_significand;
  assign shift = {1'b0, weight_exponent} + {1'b0, hidden_exponent} - 5'd2;
  assign aligned = {3'd0, magnitude} << shift[1:0];

  assign negative = weight[7] ^ hidden[7];
  assign value = aligned ^ {11{negative}};
  assign coarse = shift[4:2];
  assign nan = weight[6:0] == 7'h7F || hidden[6:0] == 7'h7F;

endmodule
