// exp(-|d|) for an FP32 argument, one argument a cycle, result five cycles
// later. We scale |d| by log2(e) in fixed point, split the power of two into a
// whole exponent n and a fraction f, and read 2^-f from a 128-step table with
// linear interpolation. The sign of d is ignored, so the caller may pass x - m
// or m - x alike.
module lmh_exp (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] d,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam int LATENCY = 5;
  localparam logic [24:0] LOG2_E = 25'd24204406;

  // Stage 1: a = floor(|d| x 2^20)
  logic [7:0]  exponent;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [26:0] scaled;

  assign exponent = d[30:23];
  assign distance = 8'd133 - exponent;
  assign shift = distance > 8'd31 ? 5'd31 : distance[4:0];
  assign scaled = {1'b1, d[22:0], 3'b000} >> shift;

  logic        s1_valid;
  logic        s1_one;
  logic        s1_zero;
  logic [26:0] s1_scaled;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    s1_one <= exponent == 8'd0;
    s1_zero <= exponent >= 8'd134;
    s1_scaled <= scaled;
  end

  // Stage 2: u = floor(a x log2(e)) in units of 2^-20
  logic [51:0] product;

  assign product = s1_scaled * LOG2_E;

  logic        s2_valid;
  logic        s2_one;
  logic        s2_zero;
  logic [27:0] s2_power;

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s2_one <= s1_one;
    s2_zero <= s1_zero;
    s2_power <= product[51:24];
  end

  // Stage 3: n = ceil(u / 2^20), f = n x 2^20 - u, and the table entry at f
  logic        has_fraction;
  logic [8:0]  whole;
  logic [19:0] fraction;
  logic [22:0] base;
  logic [16:0] slope;

  assign has_fraction = s2_power[19:0] != 20'd0;
  assign whole = {1'b0, s2_power[27:20]} + {8'd0, has_fraction};
  assign fraction = 20'd0 - s2_power[19:0];

  lmh_fp_exp_table u_table (
    .index (fraction[19:13]),
    .base  (base),
    .slope (slope)
  );

  logic        s3_valid;
  logic        s3_one;
  logic        s3_zero;
  logic [7:0]  s3_exponent;
  logic [22:0] s3_base;
  logic [16:0] s3_slope;
  logic [12:0] s3_rest;

  // Results below 2^-126 (n > 126) are flushed here, so the exponent fits 8 bits.
  always_ff @(posedge clk) begin
    s3_valid <= s2_valid;
    s3_one <= s2_one;
    s3_zero <= s2_zero || whole > 9'd126;
    s3_exponent <= 8'd127 - whole[7:0];
    s3_base <= base;
    s3_slope <= slope;
    s3_rest <= fraction[12:0];
  end

  // Stage 4: interpolation step
  logic [29:0] step;

  assign step = s3_slope * s3_rest;

  logic        s4_valid;
  logic        s4_one;
  logic        s4_zero;
  logic [7:0]  s4_exponent;
  logic [22:0] s4_base;
  logic [16:0] s4_step;

  always_ff @(posedge clk) begin
    s4_valid <= s3_valid;
    s4_one <= s3_one;
    s4_zero <= s3_zero;
    s4_exponent <= s3_exponent;
    s4_base <= s3_base;
    s4_step <= step[29:13];
  end

  // Stage 5: add the step and pack
  logic [22:0] mantissa;
  logic [31:0] packed_result;

  assign mantissa = s4_base + {6'd0, s4_step};

  always_comb begin
    if (s4_one) begin
      packed_result = 32'h3F80_0000;
    end else if (s4_zero) begin
      packed_result = 32'h0000_0000;
    end else begin
      packed_result = {1'b0, s4_exponent, mantissa};
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= s4_valid;
    result <= packed_result;
  end

endmodule
