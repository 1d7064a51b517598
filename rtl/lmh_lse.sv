// Online log-sum-exp of the four heads. Each finite row logit x updates its
// head's running maximum m and sum s on one shared subtractor, exp unit and
// fused multiply-add: x - m, then exp, then s x e + 1 or 1 x e + s. During the
// merge the same units fold the incoming (m, s) of each head into the lane's
// own, and the outgoing words are offered two cycles after the incoming ones.
module lmh_lse
  import lmh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  input  logic        row_valid,
  input  logic [31:0] row_logit0,
  input  logic [31:0] row_logit1,
  input  logic [31:0] row_logit2,
  input  logic [31:0] row_logit3,
  input  logic [3:0]  row_finite,
  output logic        idle,

  input  logic        mg_valid,
  input  logic [1:0]  mg_head,
  input  logic [3:0]  mg_slot,
  input  logic [31:0] mg_data,
  output logic [31:0] mg_result
);

  // Cycles from the operand register to the multiply-add that uses its
  // exponential: the subtractor's three and the exp unit's five. The merge's
  // sum word comes nine cycles after its maximum word, which is one cycle
  // for the operand register and these eight.
  localparam int OPERAND_TO_FMA = 8;

  logic clear;

  assign clear = !rst_n || start;

  // Head state. The maximum and sum of an empty head are not kept, so they
  // need no reset; the empty flag stands in for them.
  logic [31:0] head_max [HEADS];
  logic [31:0] head_sum [HEADS];
  logic [3:0]  head_empty;

  // Row logits, issued one head a cycle
  logic [31:0] row_value [HEADS];
  logic [3:0]  row_pending;
  logic [1:0]  issue_head;
  logic        issuing;
  logic [31:0] issue_value;
  logic        issue_update;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      row_value[0] <= row_logit0;
      row_value[1] <= row_logit1;
      row_value[2] <= row_logit2;
      row_value[3] <= row_logit3;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      row_pending <= '0;
      issue_head <= '0;
    end else if (row_valid) begin
      row_pending <= row_finite;
      issue_head <= '0;
    end else if (issuing) begin
      row_pending[issue_head] <= 1'b0;
      issue_head <= issue_head + 2'd1;
    end
  end

  assign issuing = row_pending != 4'd0;
  assign issue_value = row_value[issue_head];
  assign issue_update = issuing && row_pending[issue_head] && !head_empty[issue_head];

  // Operand register: a row update (x, m) or a merge maximum word (m_in, m_own)
  logic        merge_max;
  logic        merge_sum;
  logic [31:0] own_max;
  logic        incoming_greater;

  assign merge_max = mg_valid && mg_slot == 4'd0;
  assign merge_sum = mg_valid && mg_slot == 4'd9;
  assign own_max = head_empty[mg_head] ? FP32_NEG_INF : head_max[mg_head];
  assign incoming_greater = greater(mg_data, own_max);

  logic        operand_update;
  logic        operand_merge;
  logic [1:0]  operand_head;
  logic [31:0] operand_x;
  logic [31:0] operand_y;
  logic        operand_greater;

  always_ff @(posedge clk) begin
    if (clear) begin
      operand_update <= 1'b0;
      operand_merge <= 1'b0;
    end else begin
      operand_update <= issue_update;
      operand_merge <= merge_max;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_max) begin
      operand_head <= mg_head;
      operand_x <= mg_data;
      operand_y <= own_max;
      operand_greater <= incoming_greater;
    end else begin
      operand_head <= issue_head;
      operand_x <= issue_value;
      operand_y <= head_max[issue_head];
      operand_greater <= greater(issue_value, head_max[issue_head]);
    end
  end

  // Subtract and exp. The exp unit ignores the sign of its argument, so
  // x - y serves for both orders of the update (m - x and x - m).
  logic        sub_out_valid;
  logic [31:0] sub_out;
  logic        exp_out_valid;
  logic [31:0] exp_out;

  lmh_fp32_add u_sub (
    .clk       (clk),
    .in_valid  (operand_update || operand_merge),
    .a         (operand_x),
    .b         (operand_y),
    .subtract  (1'b1),
    .out_valid (sub_out_valid),
    .result    (sub_out)
  );

  lmh_exp u_exp (
    .clk       (clk),
    .in_valid  (sub_out_valid),
    .d         (sub_out),
    .out_valid (exp_out_valid),
    .result    (exp_out)
  );

  // Updates in flight, from the operand register to the multiply-add
  logic [OPERAND_TO_FMA-1:0] update_valid;
  logic [1:0]                update_head [OPERAND_TO_FMA];
  logic [3:0]                update_greater;

  always_ff @(posedge clk) begin
    if (clear) begin
      update_valid <= '0;
    end else begin
      update_valid <= {update_valid[OPERAND_TO_FMA-2:0], operand_update};
    end
  end

  always_ff @(posedge clk) begin
    update_head[0] <= operand_head;
    for (int i = 1; i < OPERAND_TO_FMA; i++) begin
      update_head[i] <= update_head[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (operand_update) begin
      update_greater[operand_head] <= operand_greater;
    end
  end

  // Multiply-add operands, settled the cycle before they are used, so that
  // only the incoming sum word and the exponential arrive late. Update:
  // s x e + 1 when x was greater, else 1 x e + s. Merge: s_own x e + s_in
  // when the incoming maximum is greater, else s_in x e + s_own. With either
  // side empty, a = 0 passes c through whatever the exponential. The choice
  // of the incoming word is kept as one flop per bit, so that the multiplier's
  // inputs see a single gate after it.
  logic [1:0]  ahead_head;
  logic        ahead_greater;
  logic [31:0] ahead_sum;
  logic        merge_incoming_empty;
  logic        merge_pass;
  logic [31:0] fixed_a;
  logic [31:0] fixed_c;
  logic [31:0] incoming_a;
  logic [31:0] incoming_c;

  assign ahead_head = update_head[OPERAND_TO_FMA-2];
  assign ahead_greater = update_greater[ahead_head];
  assign ahead_sum = head_sum[ahead_head];
  assign merge_incoming_empty = mg_data == FP32_NEG_INF;
  assign merge_pass = merge_incoming_empty || head_empty[mg_head];

  always_ff @(posedge clk) begin
    if (update_valid[OPERAND_TO_FMA-2]) begin
      fixed_a <= ahead_greater ? ahead_sum : FP32_ONE;
      fixed_c <= ahead_greater ? FP32_ONE : ahead_sum;
      incoming_a <= '0;
      incoming_c <= '0;
    end else if (merge_max) begin
      fixed_a <= merge_pass ? 32'd0 : head_sum[mg_head];
      fixed_c <= head_empty[mg_head] ? 32'd0 : head_sum[mg_head];
      incoming_a <= {32{!merge_pass && !incoming_greater}};
      incoming_c <= {32{merge_pass ? !merge_incoming_empty : incoming_greater}};
    end
  end

  logic        fma_update;
  logic        fma_valid;
  logic [31:0] fma_a;
  logic [31:0] fma_c;
  logic        fma_out_valid;
  logic [31:0] fma_out;

  assign fma_update = update_valid[OPERAND_TO_FMA-1];
  assign fma_valid = fma_update || merge_sum;
  assign fma_a = (incoming_a & mg_data) | (~incoming_a & fixed_a);
  assign fma_c = (incoming_c & mg_data) | (~incoming_c & fixed_c);

  lmh_fma u_fma (
    .clk       (clk),
    .in_valid  (fma_valid),
    .a         (fma_a),
    .b         (exp_out),
    .c         (fma_c),
    .out_valid (fma_out_valid),
    .result    (fma_out)
  );

  logic [1:0] result_update;
  logic [1:0] result_head [2];
  logic [1:0] result_merge;

  always_ff @(posedge clk) begin
    if (clear) begin
      result_update <= '0;
      result_merge <= '0;
    end else begin
      result_update <= {result_update[0], fma_update};
      result_merge <= {result_merge[0], merge_sum};
    end
  end

  always_ff @(posedge clk) begin
    result_head[0] <= update_head[OPERAND_TO_FMA-1];
    result_head[1] <= result_head[0];
  end

  // Head state updates
  for (genvar h = 0; h < HEADS; h++) begin : g_head
    logic first;

    assign first = issuing && issue_head == h && row_pending[h] && head_empty[h];

    always_ff @(posedge clk) begin
      if (clear) begin
        head_empty[h] <= 1'b1;
      end else if (first) begin
        head_empty[h] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (first) begin
        head_max[h] <= row_value[h];
      end else if (operand_update && operand_head == h && operand_greater) begin
        head_max[h] <= operand_x;
      end
    end

    always_ff @(posedge clk) begin
      if (first) begin
        head_sum[h] <= FP32_ONE;
      end else if (result_update[1] && result_head[1] == h) begin
        head_sum[h] <= fma_out;
      end
    end
  end

  // Outgoing merge words: the larger maximum from the operand register, and
  // the new sum straight from the multiply-add's final rounding
  logic [31:0] max_result;

  always_ff @(posedge clk) begin
    max_result <= operand_greater ? operand_x : operand_y;
  end

  assign mg_result = result_merge[1] ? fma_out : max_result;

  assign idle = row_pending == 4'd0 && !operand_update && update_valid == '0 && result_update == 2'd0;

  // Real-value order of two FP32 patterns that are not NaN (no -0 arises)
  function automatic logic greater(logic [31:0] x, logic [31:0] y);
    if (x[31] != y[31]) begin
      return y[31];
    end else if (x[31]) begin
      return x[30:0] < y[30:0];
    end else begin
      return x[30:0] > y[30:0];
    end
  endfunction

endmodule
