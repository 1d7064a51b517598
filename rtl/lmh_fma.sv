// FP32 a x b + c with one rounding, for a, b, c >= 0 (normal or +0), one
// operation a cycle, result two cycles after the operands. Stage 1 forms the
// exact product and places c beside it, stage 2 adds them and normalizes, and the
// rounding increment runs after the stage 2 register. With no negative operand
// there is no cancellation, so the leading one sits within two places of a
// position known from the exponents alone, and no leading-zero count is needed.
module lmh_fma (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam int LATENCY = 2;

  // Stage 1: product, and c placed against the product's least significant bit.
  // place = ec - ea - eb + 176 is the position of c's lowest bit counted from
  // 26 places below the product's lowest bit. Beyond 75 the product no longer
  // reaches c's guard bit, so the result is c itself.
  logic        product_zero;
  logic        addend_zero;
  logic [47:0] product;
  logic [9:0]  place;
  logic        addend_only;
  logic [6:0]  addend_shift;
  logic [99:0] addend_wide;
  logic [4:0]  window_shift;
  logic [9:0]  exponent_base;

  assign product_zero = a[30:23] == 8'd0 || b[30:23] == 8'd0;
  assign addend_zero = c[30:23] == 8'd0;
  assign product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
  assign place = {2'b00, c[30:23]} - {2'b00, a[30:23]} - {2'b00, b[30:23]} + 10'd176;
  assign addend_only = product_zero || (!addend_zero && !place[9] && place > 10'd75);
  assign addend_shift = place[9] ? 7'd0 : place[6:0];
  assign addend_wide = addend_zero ? 100'd0 : {76'd0, 1'b1, c[22:0]} << addend_shift;

  // When c leads (place above 49), the sum is shifted right until c's lowest
  // bit sits at bit 23, so its leading one again lands on bit 46 or 47.
  assign window_shift = !addend_zero && !place[9] && place > 10'd49 ? 5'(place - 10'd49) : 5'd0;
  assign exponent_base = {5'd0, window_shift} + {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd173;

  logic        s1_valid;
  logic        s1_addend_only;
  logic [30:0] s1_addend;
  logic [47:0] s1_product;
  logic [73:0] s1_aligned;
  logic        s1_sticky;
  logic [4:0]  s1_shift;
  logic [9:0]  s1_exponent;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    s1_addend_only <= addend_only;
    s1_addend <= c[30:0];
    s1_product <= product;
    s1_aligned <= addend_wide[99:26];
    s1_sticky <= |addend_wide[25:0];
    s1_shift <= window_shift;
    s1_exponent <= exponent_base;
  end

  // Stage 2: add, take the window with its leading one at bit 46, 47 or 48
  logic [73:0] total;
  logic [73:0] window;
  logic [73:0] dropped_mask;
  logic        dropped;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;

  assign total = {26'd0, s1_product} + s1_aligned;
  assign window = total >> s1_shift;
  assign dropped_mask = ~({74{1'b1}} << s1_shift);
  assign dropped = |(total & dropped_mask) || s1_sticky;

  always_comb begin
    if (window[48]) begin
      significand = window[48:25];
      guard = window[24];
      sticky = |window[23:0] || dropped;
      exponent = s1_exponent + 10'd48;
    end else if (window[47]) begin
      significand = window[47:24];
      guard = window[23];
      sticky = |window[22:0] || dropped;
      exponent = s1_exponent + 10'd47;
    end else begin
      significand = window[46:23];
      guard = window[22];
      sticky = |window[21:0] || dropped;
      exponent = s1_exponent + 10'd46;
    end
  end

  logic        s2_addend_only;
  logic [30:0] s2_addend;
  logic [23:0] s2_significand;
  logic        s2_round_up;
  logic [9:0]  s2_exponent;

  always_ff @(posedge clk) begin
    out_valid <= s1_valid;
    s2_addend_only <= s1_addend_only;
    s2_addend <= s1_addend;
    s2_significand <= significand;
    s2_round_up <= guard && (sticky || significand[0]);
    s2_exponent <= exponent;
  end

  // Round and pack after the register. The log-sum-exp merge hands this result
  // on within the same cycle, so only a short increment may stand here.
  logic [24:0] rounded;
  logic [9:0]  rounded_exponent;

  assign rounded = {1'b0, s2_significand} + {24'd0, s2_round_up};
  assign rounded_exponent = s2_exponent + {9'd0, rounded[24]};

  always_comb begin
    if (s2_addend_only) begin
      result = {1'b0, s2_addend};
    end else if (rounded_exponent[9] || rounded_exponent == 10'd0) begin
      result = 32'h0000_0000;
    end else if (rounded_exponent >= 10'd255) begin
      result = 32'h7F80_0000;
    end else begin
      result = {1'b0, rounded_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
