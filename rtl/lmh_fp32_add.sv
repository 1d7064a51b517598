// FP32 add or subtract, one operation a cycle, result three cycles after the
// operands. Stage 1 orders the operands by magnitude and aligns the smaller one
// with guard, round and sticky bits, stage 2 adds and counts leading zeros, and
// stage 3 normalizes, rounds to nearest even and packs. Inputs are normal or +0.
// A result below 2^-126 becomes +0 and one that overflows becomes infinity.
module lmh_fp32_add (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam int LATENCY = 3;

  // Stage 1: order and align
  logic        b_sign;
  logic        a_zero;
  logic        b_zero;
  logic        swap;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] small_significand;
  logic [55:0] small_wide;
  logic [26:0] small_aligned;

  assign b_sign = b[31] ^ subtract;
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign swap = b[30:0] > a[30:0];
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign distance = swap ? b_minus_a : a_minus_b;
  assign shift = distance > 8'd31 ? 5'd31 : distance[4:0];
  assign small_significand = swap ? {~a_zero, a[22:0]} : {~b_zero, b[22:0]};

  // Beyond 27 places the whole significand lands in the sticky bit.
  assign small_wide = {small_significand, 32'd0} >> shift;
  assign small_aligned = {small_wide[55:30], |small_wide[29:0]};

  logic        s1_valid;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_large;
  logic [26:0] s1_small;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    s1_sign <= swap ? b_sign : a[31];
    s1_subtract <= a[31] ^ b_sign;
    s1_exponent <= swap ? b[30:23] : a[30:23];
    s1_large <= swap ? {~b_zero, b[22:0]} : {~a_zero, a[22:0]};
    s1_small <= small_aligned;
  end

  // Stage 2: add and count leading zeros
  logic [27:0] large_wide;
  logic [27:0] small_ext;
  logic [27:0] total;
  logic [4:0]  leading;

  assign large_wide = {1'b0, s1_large, 3'b000};
  assign small_ext = {1'b0, s1_small};
  assign total = s1_subtract ? large_wide - small_ext : large_wide + small_ext;

  always_comb begin
    leading = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (total[i]) begin
        leading = 5'(26 - i);
      end
    end
  end

  logic        s2_valid;
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_total;
  logic [4:0]  s2_leading;

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_total <= total;
    s2_leading <= leading;
  end

  // Stage 3: normalize, round and pack
  logic [26:0] normalized;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_normal;
  logic [9:0]  exponent;
  logic [31:0] packed_result;

  always_comb begin
    if (s2_total[27]) begin
      normalized = {s2_total[27:2], s2_total[1] | s2_total[0]};
    end else begin
      normalized = s2_total[26:0] << s2_leading;
    end
  end

  assign significand = normalized[26:3];
  assign guard = normalized[2];
  assign sticky = normalized[1] | normalized[0];
  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {24'd0, round_up};

  // Biased exponents as signed 10-bit values
  assign exponent_normal = s2_total[27] ? {2'b00, s2_exponent} + 10'd1 : {2'b00, s2_exponent} - {5'd0, s2_leading};
  assign exponent = exponent_normal + {9'd0, rounded[24]};

  always_comb begin
    if (s2_total == 28'd0 || exponent[9] || exponent == 10'd0) begin
      packed_result = 32'h0000_0000;
    end else if (exponent >= 10'd255) begin
      packed_result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= s2_valid;
    result <= packed_result;
  end

endmodule
