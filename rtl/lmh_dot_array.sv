// Block-scaled dot products of the lane's rows with the four hidden states.
// A weight slice reads its hidden-state word if it starts one, and one cycle
// later the word is held for the slice and its neighbor. The products of each
// head are summed exactly per 32-element block in carry-save form. The blocks
// of the four heads are then closed one head a cycle, each with the scale that
// came with its own last slice, and added into the heads' FP32 accumulators.
module lmh_dot_array
  import lmh_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [12:0]  hidden,
  input  logic [10:0]  rows,
  input  logic         wt_valid,
  input  logic [63:0]  wt_data,
  input  logic [7:0]   wt_scale,
  input  logic         wt_scale_valid,
  output logic         hs_rd_en,
  output logic [7:0]   hs_rd_addr,
  input  logic [127:0] hs_rd_data0,
  input  logic [127:0] hs_rd_data1,
  input  logic [127:0] hs_rd_data2,
  input  logic [127:0] hs_rd_data3,
  output logic         row_valid,
  output logic [9:0]   row_index,
  output logic [31:0]  row_logit0,
  output logic [31:0]  row_logit1,
  output logic [31:0]  row_logit2,
  output logic [31:0]  row_logit3,
  output logic [3:0]   row_finite,
  output logic         idle
);

  localparam int WEIGHTS = LANE_WEIGHTS;

  // Cycles from a row's last slice to its row_valid
  localparam int ROW_LATENCY = WEIGHTS == 8 ? 15 : 16;

  // Cycles from the product stage to a finished block in lmh_block_sum
  localparam int SUM_LATENCY = 3;

  logic clear;

  assign clear = !rst_n || start;

  // Slice position within the row: slice q holds elements 8q to 8q+7, which
  // are one half of hidden-state word q/2. A block is four slices.
  logic [8:0] slice;
  logic [8:0] last_slice;
  logic       row_end;

  assign last_slice = 9'(hidden[12:3] - 10'd1);
  assign row_end = slice == last_slice;

  always_ff @(posedge clk) begin
    if (clear) begin
      slice <= '0;
    end else if (wt_valid) begin
      slice <= row_end ? 9'd0 : slice + 9'd1;
    end
  end

  assign hs_rd_en = wt_valid && !slice[0];
  assign hs_rd_addr = slice[8:1];

  // Stage A: the slice waits for its hidden-state word
  logic        a_valid;
  logic        a_read;
  logic [63:0] a_data;
  logic        a_half;
  logic        a_first;
  logic        a_last;
  logic        a_row_first;
  logic        a_row_last;
  logic [7:0]  a_scale;

  always_ff @(posedge clk) begin
    if (clear) begin
      a_valid <= 1'b0;
      a_read <= 1'b0;
    end else begin
      a_valid <= wt_valid;
      a_read <= hs_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    a_data <= wt_data;
    a_half <= slice[0];
    a_first <= slice[1:0] == 2'd0;
    a_last <= slice[1:0] == 2'd3;
    a_row_first <= slice[8:2] == 7'd0;
    a_row_last <= row_end;
    a_scale <= wt_scale;
  end

  // Read data exists only in the cycle after the read, so it is held here
  logic [127:0] word [HEADS];

  always_ff @(posedge clk) begin
    if (a_read) begin
      word[0] <= hs_rd_data0;
      word[1] <= hs_rd_data1;
      word[2] <= hs_rd_data2;
      word[3] <= hs_rd_data3;
    end
  end

  // Stage B: products. At four weights a cycle a slice stays two cycles,
  // its lower four weights first.
  logic        b_valid;
  logic        b_part;
  logic [63:0] b_data;
  logic        b_half;
  logic        b_first;
  logic        b_last;
  logic        b_row_first;
  logic        b_row_last;
  logic [7:0]  b_scale;

  always_ff @(posedge clk) begin
    if (clear) begin
      b_valid <= 1'b0;
      b_part <= 1'b0;
    end else if (a_valid) begin
      b_valid <= 1'b1;
      b_part <= 1'b0;
    end else if (WEIGHTS == 4 && b_valid && !b_part) begin
      b_part <= 1'b1;
    end else begin
      b_valid <= 1'b0;
      b_part <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_data <= a_data;
      b_half <= a_half;
      b_first <= a_first;
      b_last <= a_last;
      b_row_first <= a_row_first;
      b_row_last <= a_row_last;
      b_scale <= a_scale;
    end
  end

  // First element of this cycle within the held word
  logic [3:0] element_base;
  logic       cycle_first;
  logic       cycle_last;

  if (WEIGHTS == 8) begin : g_full
    assign element_base = {b_half, 3'b000};
    assign cycle_first = b_first;
    assign cycle_last = b_last;
  end else begin : g_half
    assign element_base = {b_half, b_part, 2'b00};
    assign cycle_first = b_first && !b_part;
    assign cycle_last = b_last && b_part;
  end

  logic [WEIGHTS-1:0][7:0] weight_byte;
  logic [3:0] block_done;
  logic [3:0] block_busy;
  logic [41:0] block_sum [HEADS];
  logic [41:0] block_carry [HEADS];
  logic [3:0]  block_nan;

  // Weight i of this cycle is slice byte i, or byte 4 + i for the second
  // part at four weights; the hidden byte is the same element of the word.
  for (genvar i = 0; i < WEIGHTS; i++) begin : g_weight
    if (WEIGHTS == 8) begin : g_full
      assign weight_byte[i] = b_data[8*i +: 8];
    end else begin : g_half
      assign weight_byte[i] = b_part ? b_data[32 + 8*i +: 8] : b_data[8*i +: 8];
    end
  end

  for (genvar h = 0; h < HEADS; h++) begin : g_head
    logic [WEIGHTS-1:0][10:0] value;
    logic [WEIGHTS-1:0][2:0]  coarse;
    logic [WEIGHTS-1:0]       negative;
    logic [WEIGHTS-1:0]       nan;

    for (genvar i = 0; i < WEIGHTS; i++) begin : g_product
      logic [7:0] hidden_byte;

      assign hidden_byte = word[h][8*(element_base + i) +: 8];

      lmh_e4m3_product u_product (
        .weight    (weight_byte[i]),
        .hidden    (hidden_byte),
        .value     (value[i]),
        .coarse    (coarse[i]),
        .negative  (negative[i]),
        .nan       (nan[i])
      );
    end

    lmh_block_sum #(
      .WEIGHTS (WEIGHTS)
    ) u_sum (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (start),
      .in_valid     (b_valid),
      .in_first     (cycle_first),
      .in_last      (cycle_last),
      .in_value     (value),
      .in_coarse    (coarse),
      .in_negative  (negative),
      .in_nan       (nan != '0),
      .out_valid    (block_done[h]),
      .out_sum      (block_sum[h]),
      .out_carry    (block_carry[h]),
      .out_nan      (block_nan[h]),
      .busy         (block_busy[h])
    );
  end

  // Block facts, delayed to meet the finished block
  logic [7:0] info_scale [SUM_LATENCY];
  logic       info_row_first [SUM_LATENCY];
  logic       info_row_last [SUM_LATENCY];

  always_ff @(posedge clk) begin
    info_scale[0] <= b_scale;
    info_row_first[0] <= b_row_first;
    info_row_last[0] <= b_row_last;
    for (int i = 1; i < SUM_LATENCY; i++) begin
      info_scale[i] <= info_scale[i-1];
      info_row_first[i] <= info_row_first[i-1];
      info_row_last[i] <= info_row_last[i-1];
    end
  end

  // Close the four heads' blocks in the cycle they finish and the three after.
  // The next block can finish four cycles later, when head 3 has been read.
  logic       feed_busy;
  logic [1:0] feed_step;
  logic [7:0] feed_scale;
  logic       feed_row_first;
  logic       feed_row_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      feed_busy <= 1'b0;
      feed_step <= '0;
    end else if (block_done[0]) begin
      feed_busy <= 1'b1;
      feed_step <= 2'd1;
    end else if (feed_busy) begin
      feed_busy <= feed_step != 2'd3;
      feed_step <= feed_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done[0]) begin
      feed_scale <= info_scale[SUM_LATENCY-1];
      feed_row_first <= info_row_first[SUM_LATENCY-1];
      feed_row_last <= info_row_last[SUM_LATENCY-1];
    end
  end

  logic       close_valid;
  logic [1:0] close_head;
  logic       close_row_first;
  logic       close_row_last;
  logic [7:0] close_scale;

  assign close_valid = block_done[0] || feed_busy;
  assign close_head = block_done[0] ? 2'd0 : feed_step;
  assign close_row_first = block_done[0] ? info_row_first[SUM_LATENCY-1] : feed_row_first;
  assign close_row_last = block_done[0] ? info_row_last[SUM_LATENCY-1] : feed_row_last;
  assign close_scale = block_done[0] ? info_scale[SUM_LATENCY-1] : feed_scale;

  logic        closed_valid;
  logic [3:0]  closed_tag;
  logic [31:0] closed_value;
  logic        closed_finite;
  logic        close_busy;

  lmh_block_close #(
    .TAG_BITS (4)
  ) u_close (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (start),
    .in_valid   (close_valid),
    .in_tag     ({close_head, close_row_first, close_row_last}),
    .in_sum     (block_sum[close_head]),
    .in_carry   (block_carry[close_head]),
    .in_nan     (block_nan[close_head]),
    .in_scale   (close_scale),
    .out_valid  (closed_valid),
    .out_tag    (closed_tag),
    .out_value  (closed_value),
    .out_finite (closed_finite),
    .busy       (close_busy)
  );

  logic accumulator_busy;

  lmh_accumulator u_accumulator (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (start),
    .in_valid   (closed_valid),
    .in_head    (closed_tag[3:2]),
    .in_first   (closed_tag[1]),
    .in_last    (closed_tag[0]),
    .in_value   (closed_value),
    .in_finite  (closed_finite),
    .row_valid  (row_valid),
    .row_index  (row_index),
    .row_logit0 (row_logit0),
    .row_logit1 (row_logit1),
    .row_logit2 (row_logit2),
    .row_logit3 (row_logit3),
    .row_finite (row_finite),
    .busy       (accumulator_busy)
  );

  assign idle = slice == 9'd0 && !a_valid && !b_valid && block_busy == 4'd0 && block_done == 4'd0
             && !feed_busy && !close_busy && !closed_valid && !accumulator_busy;

  // Checks start once reset has been low for four cycles in a row. The lane
  // clock can pass up to three edges before the top is in reset, and rst_n can
  // read low by chance on each of them in a two-state start.
  bit [3:0] reset_history = '0;
  bit       reset_seen = 1'b0;
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n === 1'b0};
    if (&reset_history)
      reset_seen <= 1'b1;
  end

  // The scale of a block comes with its last slice
  scale_with_block_end: assert property (@(posedge clk) disable iff (!reset_seen || clear !== 1'b0)
    !wt_valid || wt_scale_valid == (slice[1:0] == 2'd3));

  // At four weights a cycle, slices come at most every other cycle
  if (WEIGHTS == 4) begin : g_spacing
    slices_apart: assert property (@(posedge clk) disable iff (!reset_seen || clear !== 1'b0) !(a_valid && wt_valid));
  end

endmodule
