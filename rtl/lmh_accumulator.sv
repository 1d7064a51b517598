// FP32 row accumulators of the four heads on one shared three-stage adder.
// Block results arrive one head a cycle, so each head's loop through the adder
// and its accumulator register takes the four cycles of the shortest block
// period. A row's first block is added to +0, and four cycles after head 3's
// last block the accumulators are presented as the row's logits.
module lmh_accumulator
  import lmh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [1:0]  in_head,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_value,
  input  logic        in_finite,
  output logic        row_valid,
  output logic [9:0]  row_index,
  output logic [31:0] row_logit0,
  output logic [31:0] row_logit1,
  output logic [31:0] row_logit2,
  output logic [31:0] row_logit3,
  output logic [3:0]  row_finite,
  output logic        busy
);

  // The adder's latency plus the accumulator register must not exceed the
  // four cycles between two blocks of one head.
  localparam int ADD_LATENCY = 3;

  // Cycles from head 3's last block to row_valid
  localparam int LATENCY = ADD_LATENCY + 1;

  logic [31:0] total [HEADS];
  logic [3:0]  finite;
  logic [31:0] running;
  logic        add_out_valid;
  logic [31:0] add_out;

  assign running = in_first ? 32'd0 : total[in_head];

  lmh_fp32_add u_add (
    .clk       (clk),
    .in_valid  (in_valid),
    .a         (running),
    .b         (in_value),
    .subtract  (1'b0),
    .out_valid (add_out_valid),
    .result    (add_out)
  );

  // Blocks in the adder
  logic [ADD_LATENCY-1:0] pending_valid;
  logic [1:0]             pending_head [ADD_LATENCY];
  logic                   pending_first [ADD_LATENCY];
  logic                   pending_last [ADD_LATENCY];
  logic                   pending_finite [ADD_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[ADD_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    pending_head[0] <= in_head;
    pending_first[0] <= in_first;
    pending_last[0] <= in_last;
    pending_finite[0] <= in_finite;
    for (int i = 1; i < ADD_LATENCY; i++) begin
      pending_head[i] <= pending_head[i-1];
      pending_first[i] <= pending_first[i-1];
      pending_last[i] <= pending_last[i-1];
      pending_finite[i] <= pending_finite[i-1];
    end
  end

  // Accumulators. A row stays finite while every block is finite and no sum
  // overflows to infinity.
  logic       done;
  logic [1:0] done_head;
  logic       done_finite;

  assign done = pending_valid[ADD_LATENCY-1];
  assign done_head = pending_head[ADD_LATENCY-1];
  assign done_finite = pending_finite[ADD_LATENCY-1] && add_out[30:23] != 8'hFF
                    && (pending_first[ADD_LATENCY-1] || finite[done_head]);

  for (genvar h = 0; h < HEADS; h++) begin : g_head
    always_ff @(posedge clk) begin
      if (done && done_head == h) begin
        total[h] <= add_out;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        finite[h] <= 1'b0;
      end else if (done && done_head == h) begin
        finite[h] <= done_finite;
      end
    end
  end

  // Row output, in the cycle after head 3's last block. Head 0's accumulator
  // takes the next row's first block at the end of this cycle at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= done && done_head == 2'd3 && pending_last[ADD_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_index <= '0;
    end else if (row_valid) begin
      row_index <= row_index + 10'd1;
    end
  end

  assign row_logit0 = total[0];
  assign row_logit1 = total[1];
  assign row_logit2 = total[2];
  assign row_logit3 = total[3];
  assign row_finite = finite;

  assign busy = pending_valid != '0 || row_valid;

endmodule
