// Natural logarithm of a positive normal FP32 value, one argument a cycle,
// result eight cycles later. We read log2 of the significand from a 128-step
// table with linear interpolation, append it to the unbiased exponent as a
// fixed-point log2, multiply by ln(2) and round the product once to FP32.
module lmh_ln (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] s,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam int LATENCY = 8;
  localparam logic [23:0] LN_2 = 24'd11629080;
  localparam int LN_2_BITS = 10;

  // Stage 1: table entry at the top seven fraction bits
  logic [23:0] base;
  logic [17:0] slope;

  lmh_fp_ln_table u_table (
    .index (s[22:16]),
    .base  (base),
    .slope (slope)
  );

  logic        s1_valid;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_base;
  logic [17:0] s1_slope;
  logic [15:0] s1_rest;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    s1_exponent <= s[30:23] - 8'd127;
    s1_base <= base;
    s1_slope <= slope;
    s1_rest <= s[15:0];
  end

  // Stage 2: interpolation step, as four partial products of the slope and
  // four bits of the rest each. A whole 18 x 16 multiply, or two 18 x 8
  // halves, does not fit one cycle at SS.
  logic        p2_valid;
  logic [7:0]  p2_exponent;
  logic [23:0] p2_base;
  logic [21:0] p2_part0;
  logic [21:0] p2_part1;
  logic [21:0] p2_part2;
  logic [21:0] p2_part3;

  always_ff @(posedge clk) begin
    p2_valid <= s1_valid;
    p2_exponent <= s1_exponent;
    p2_base <= s1_base;
    p2_part0 <= s1_slope * s1_rest[3:0];
    p2_part1 <= s1_slope * s1_rest[7:4];
    p2_part2 <= s1_slope * s1_rest[11:8];
    p2_part3 <= s1_slope * s1_rest[15:12];
  end

  logic [33:0] step;

  assign step = {p2_part3, 12'd0} + {4'd0, p2_part2, 8'd0} + {8'd0, p2_part1, 4'd0} + {12'd0, p2_part0};

  logic        s2_valid;
  logic [7:0]  s2_exponent;
  logic [23:0] s2_base;
  logic [17:0] s2_step;

  always_ff @(posedge clk) begin
    s2_valid <= p2_valid;
    s2_exponent <= p2_exponent;
    s2_base <= p2_base;
    s2_step <= step[33:16];
  end

  // Stage 3: log2 in units of 2^-24 as a signed word, then its magnitude.
  // The interpolated fraction stays below 2^24, so the exponent is simply
  // placed above it.
  logic [23:0] fraction;
  logic [31:0] log2_value;
  logic        negative;
  logic [30:0] magnitude;

  assign fraction = s2_base + {6'd0, s2_step};
  assign log2_value = {s2_exponent, fraction};
  assign negative = log2_value[31];
  assign magnitude = negative ? 31'(32'd0 - log2_value) : log2_value[30:0];

  logic        s3_valid;
  logic        s3_negative;
  logic [30:0] s3_magnitude;

  always_ff @(posedge clk) begin
    s3_valid <= s2_valid;
    s3_negative <= negative;
    s3_magnitude <= magnitude;
  end

  // Stage 4: times ln(2), in units of 2^-48, as a carry-save pair. One row
  // for each set bit of the constant keeps this a plain adder tree.
  logic [LN_2_BITS-1:0][54:0] rows;
  logic [54:0]                product_sum;
  logic [54:0]                product_carry;

  always_comb begin
    int row;
    row = 0;
    rows = '0;
    for (int k = 0; k < 24; k++) begin
      if (LN_2[k]) begin
        rows[row] = {24'd0, s3_magnitude} << k;
        row++;
      end
    end
  end

  lmh_fp_csa #(
    .ROWS  (LN_2_BITS),
    .WIDTH (55)
  ) u_product (
    .rows  (rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  logic        s4_valid;
  logic        s4_negative;
  logic [54:0] s4_sum;
  logic [54:0] s4_carry;

  always_ff @(posedge clk) begin
    s4_valid <= s3_valid;
    s4_negative <= s3_negative;
    s4_sum <= product_sum;
    s4_carry <= product_carry;
  end

  // Stage 5: resolve the product
  logic        s5_valid;
  logic        s5_negative;
  logic [54:0] s5_product;

  always_ff @(posedge clk) begin
    s5_valid <= s4_valid;
    s5_negative <= s4_negative;
    s5_product <= s4_sum + s4_carry;
  end

  // Stage 6: leading zeros
  logic [5:0] leading;

  always_comb begin
    leading = 6'd55;
    for (int i = 0; i < 55; i++) begin
      if (s5_product[i]) begin
        leading = 6'(54 - i);
      end
    end
  end

  logic        s6_valid;
  logic        s6_negative;
  logic [54:0] s6_product;
  logic [5:0]  s6_leading;

  always_ff @(posedge clk) begin
    s6_valid <= s5_valid;
    s6_negative <= s5_negative;
    s6_product <= s5_product;
    s6_leading <= leading;
  end

  // Stage 7: normalize, round to nearest even and pack. The product is at
  // least 2^-48 when not zero, so no result is flushed and none overflows.
  logic [54:0] normalized;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [24:0] rounded;
  logic [7:0]  exponent;
  logic [31:0] packed_result;

  assign normalized = s6_product << s6_leading;
  assign significand = normalized[54:31];
  assign guard = normalized[30];
  assign sticky = |normalized[29:0];
  assign rounded = {1'b0, significand} + {24'd0, guard && (sticky || significand[0])};
  assign exponent = 8'd133 - {2'b00, s6_leading} + {7'd0, rounded[24]};
  assign packed_result = s6_product == 55'd0 ? 32'h0000_0000 : {s6_negative, exponent, rounded[22:0]};

  always_ff @(posedge clk) begin
    out_valid <= s6_valid;
    result <= packed_result;
  end

endmodule
