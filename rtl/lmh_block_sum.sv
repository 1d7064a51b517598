// Exact sum of one head's products over a 32-element block, held in the output
// registers three cycles after the block's last products. Each cycle's products
// are placed in 42-bit two's complement words and reduced to a carry-save pair,
// which is added into the block's carry-save accumulator. A negative product
// enters as its ones' complement, and the count of negative products is one
// more row, so no product needs a carry chain of its own.
module lmh_block_sum #(
  parameter int WEIGHTS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [WEIGHTS-1:0][10:0] in_value,
  input  logic [WEIGHTS-1:0][2:0]  in_coarse,
  input  logic [WEIGHTS-1:0]       in_negative,
  input  logic                     in_nan,
  output logic                     out_valid,
  output logic [41:0]              out_sum,
  output logic [41:0]              out_carry,
  output logic                     out_nan,
  output logic                     busy
);

  localparam int LATENCY = 3;
  localparam int WIDTH = 42;
  localparam int COUNT_BITS = 4;

  // Products, registered
  logic                     product_valid;
  logic                     product_first;
  logic                     product_last;
  logic [WEIGHTS-1:0][10:0] product_value;
  logic [WEIGHTS-1:0][2:0]  product_coarse;
  logic [WEIGHTS-1:0]       product_negative;
  logic                     product_nan;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= in_first;
    product_last <= in_last;
    product_value <= in_value;
    product_coarse <= in_coarse;
    product_negative <= in_negative;
    product_nan <= in_nan;
  end

  // Place the products and reduce them with the negative count
  logic [WEIGHTS:0][WIDTH-1:0] rows;
  logic [COUNT_BITS-1:0]       negatives;
  logic [WIDTH-1:0]            cycle_sum;
  logic [WIDTH-1:0]            cycle_carry;

  always_comb begin
    negatives = '0;
    for (int i = 0; i < WEIGHTS; i++) begin
      rows[i] = place(product_value[i], product_coarse[i], product_negative[i]);
      negatives = negatives + COUNT_BITS'(product_negative[i]);
    end
    rows[WEIGHTS] = {{(WIDTH - COUNT_BITS){1'b0}}, negatives};
  end

  lmh_fp_csa #(
    .ROWS  (WEIGHTS + 1),
    .WIDTH (WIDTH)
  ) u_cycle (
    .rows  (rows),
    .sum   (cycle_sum),
    .carry (cycle_carry)
  );

  logic             partial_valid;
  logic             partial_first;
  logic             partial_last;
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic             partial_nan;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_first <= product_first;
    partial_last <= product_last;
    partial_sum <= cycle_sum;
    partial_carry <= cycle_carry;
    partial_nan <= product_nan;
  end

  // Block accumulator, restarted by the block's first cycle
  logic [WIDTH-1:0] block_sum;
  logic [WIDTH-1:0] block_carry;
  logic             block_nan;
  logic [WIDTH-1:0] total_sum;
  logic [WIDTH-1:0] total_carry;
  logic             total_nan;

  lmh_fp_csa #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_block (
    .rows  ({partial_sum, partial_carry, block_sum, block_carry}),
    .sum   (total_sum),
    .carry (total_carry)
  );

  assign total_nan = partial_nan || block_nan;

  always_ff @(posedge clk) begin
    if (partial_valid && partial_first) begin
      block_sum <= partial_sum;
      block_carry <= partial_carry;
      block_nan <= partial_nan;
    end else if (partial_valid) begin
      block_sum <= total_sum;
      block_carry <= total_carry;
      block_nan <= total_nan;
    end
  end

  // Finished block. A block spans four cycles or more, so its last cycle
  // always adds into the accumulator.
  logic finish;

  assign finish = partial_valid && partial_last;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      out_sum <= total_sum;
      out_carry <= total_carry;
      out_nan <= total_nan;
    end
  end

  assign busy = product_valid || partial_valid;

  // value x 2^(4 x coarse) in 42 bits, filled with the sign bit on both sides
  function automatic logic [WIDTH-1:0] place(logic [10:0] value, logic [2:0] coarse, logic negative);
    logic [WIDTH+27:0] wide;
    wide = {{(WIDTH - 11){negative}}, value, {28{negative}}} << (4 * coarse);
    return wide[WIDTH+27:28];
  endfunction

endmodule
