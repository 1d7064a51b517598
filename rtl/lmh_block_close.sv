// Rounds an exact block sum, times its E8M0 scale, once to FP32. Stage 1
// resolves the carry-save pair and its magnitude, stage 2 normalizes it, and
// stage 3 rounds to nearest even and packs. A NaN element, a NaN scale or an
// overflow makes the block non-finite; a result below 2^-126 becomes +0.
// One block a cycle, result three cycles later, with the tag carried along.
module lmh_block_close #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [41:0]         in_sum,
  input  logic [41:0]         in_carry,
  input  logic                in_nan,
  input  logic [7:0]          in_scale,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [31:0]         out_value,
  output logic                out_finite,
  output logic                busy
);

  localparam int LATENCY = 3;

  // Stage 1: the sum and its magnitude, both computed from the pair
  logic [41:0] total;
  logic [41:0] negated;

  assign total = in_sum + in_carry;
  assign negated = ~in_sum + ~in_carry + 42'd2;

  logic                s1_valid;
  logic [TAG_BITS-1:0] s1_tag;
  logic                s1_negative;
  logic [40:0]         s1_magnitude;
  logic                s1_nan;
  logic [7:0]          s1_scale;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag <= in_tag;
    s1_negative <= total[41];
    s1_magnitude <= total[41] ? negated[40:0] : total[40:0];
    s1_nan <= in_nan || in_scale == 8'hFF;
    s1_scale <= in_scale;
  end

  // Stage 2: normalize. The leading one at bit 40 - leading has the weight
  // 2^(22 - leading + scale - 127), so the biased exponent is 22 - leading + scale.
  logic [5:0]  leading;
  logic [40:0] normalized;
  logic [9:0]  exponent;

  always_comb begin
    leading = 6'd41;
    for (int i = 0; i < 41; i++) begin
      if (s1_magnitude[i]) begin
        leading = 6'(40 - i);
      end
    end
  end

  assign normalized = s1_magnitude << leading;
  assign exponent = 10'd22 - {4'd0, leading} + {2'd0, s1_scale};

  logic                s2_valid;
  logic [TAG_BITS-1:0] s2_tag;
  logic                s2_negative;
  logic                s2_zero;
  logic                s2_nan;
  logic [23:0]         s2_significand;
  logic                s2_guard;
  logic                s2_sticky;
  logic [9:0]          s2_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag <= s1_tag;
    s2_negative <= s1_negative;
    s2_zero <= s1_magnitude == 41'd0;
    s2_nan <= s1_nan;
    s2_significand <= normalized[40:17];
    s2_guard <= normalized[16];
    s2_sticky <= |normalized[15:0];
    s2_exponent <= exponent;
  end

  // Stage 3: round and pack
  logic [24:0] rounded;
  logic [9:0]  rounded_exponent;
  logic        overflow;
  logic        flush;

  assign rounded = {1'b0, s2_significand} + {24'd0, s2_guard && (s2_sticky || s2_significand[0])};
  assign rounded_exponent = s2_exponent + {9'd0, rounded[24]};
  assign overflow = !rounded_exponent[9] && rounded_exponent >= 10'd255;
  assign flush = s2_zero || rounded_exponent[9] || rounded_exponent == 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= s2_tag;
    out_finite <= !s2_nan && !overflow;
    if (flush) begin
      out_value <= 32'h0000_0000;
    end else begin
      out_value <= {s2_negative, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  assign busy = s1_valid || s2_valid;

endmodule
