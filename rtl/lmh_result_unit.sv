// Result unit, at the east end next to lane 7. It takes lane 7's 40-word frame
// as it comes, with no stall, then works out each head's LSE = m + ln(s) on the
// ln unit and the adder and each candidate's log-probability = logit - LSE on
// the same adder. The 36 result beats then pass a short queue at the pins, so
// the merge of the next step only has to wait until the last beat has gone. An
// abort drops a frame that is not complete yet; a complete frame is always sent.
module lmh_result_unit
  import lmh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  collect_begin,
  input  logic                  collect_abort,
  input  logic [3:0]            engine,
  output logic                  free,
  output logic                  holding,
  output logic                  frame_captured,
  output logic                  frame_dropped,
  output logic                  done,

  input  logic                  merge_valid,
  input  logic                  merge_first,
  input  logic [MERGE_BITS-1:0] merge_data,

  output logic                  res_tvalid,
  input  logic                  res_tready,
  output logic [63:0]           res_tdata,
  output logic                  res_tlast
);

  localparam int CANDIDATES = HEADS * 8;
  localparam int STORE_DEPTH = 3;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    COMPUTE,
    EMIT
  } state_t;

  state_t state;

  // Frame store: m becomes the LSE and s becomes ln(s) in place, and each
  // candidate's logit becomes its log-probability.
  logic [CANDIDATES-1:0]                      candidate_valid;
  logic [CANDIDATES-1:0][ENGINE_ROW_BITS-1:0] candidate_row;
  logic [CANDIDATES-1:0][31:0]                candidate_value;
  logic [HEADS-1:0][31:0]                     head_max;
  logic [HEADS-1:0][31:0]                     head_sum;
  logic [HEADS-1:0]                           head_empty;
  logic [3:0]                                 frame_engine;

  logic                  begin_seen;
  logic                  abort_seen;
  logic [3:0]            engine_seen;
  logic                  input_valid;
  logic                  input_first;
  logic [MERGE_BITS-1:0] input_data;
  logic                  started;
  logic                  take;
  logic [3:0]            word_slot;
  logic [1:0]            word_head;
  logic                  last_word;
  logic [4:0]            take_index;

  logic [2:0]            ln_issued;
  logic [1:0]            ln_returned;
  logic [HEADS-1:0]      ln_ready;
  logic                  ln_in_valid;
  logic [30:0]           ln_in;
  logic                  ln_out_valid;
  logic [31:0]           ln_out;

  logic [1:0]            issue_head;
  logic [3:0]            issue_slot;
  logic                  issue_over;
  logic                  issue_now;
  logic [4:0]            issue_index;
  logic [1:0]            return_head;
  logic [3:0]            return_slot;
  logic [4:0]            return_index;
  logic [HEADS-1:0]      lse_ready;
  logic                  add_in_valid;
  logic [31:0]           operand_a;
  logic [31:0]           operand_b;
  logic                  operand_zero;
  logic [31:0]           add_a;
  logic [31:0]           add_b;
  logic                  add_subtract;
  logic                  add_out_valid;
  logic [31:0]           add_out;
  logic                  returning;
  logic                  last_return;

  logic [1:0]            emit_head;
  logic [3:0]            emit_slot;
  logic                  emit_over;
  logic                  emit_issue;
  logic [4:0]            emit_index;
  logic                  pop;
  logic [2:0]            credits;
  logic                  freed;
  logic                  read_valid;
  logic [56:0]           read_beat;
  logic [56:0]           store_beat [STORE_DEPTH];
  logic [55:0]           head_beat;
  logic [1:0]            store_write;
  logic [1:0]            store_read;
  logic [1:0]            store_count;
  logic                  store_ready;
  logic                  head_load;
  logic                  beat_valid;
  logic                  beat_kind;
  logic [TOKEN_BITS-1:0] beat_token;
  logic [31:0]           beat_value;
  logic [2:0]            beat_rank;

  // Requests from the sequencer, registered on arrival

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_seen <= 1'b0;
      abort_seen <= 1'b0;
    end else begin
      begin_seen <= collect_begin;
      abort_seen <= collect_abort;
    end
  end

  always_ff @(posedge clk) begin
    engine_seen <= engine;
  end

  // Input register right behind the clamps

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= merge_valid;
      input_first <= merge_first;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= merge_data;
  end

  // State

  assign returning = (state == COMPUTE) & add_out_valid;
  assign last_return = returning & (return_head == 2'd3) & (return_slot == 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (begin_seen) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (take && last_word) begin
            state <= COMPUTE;
          end else if (abort_seen) begin
            state <= IDLE;
          end
        end
        COMPUTE: begin
          if (last_return) begin
            state <= EMIT;
          end
        end
        EMIT: begin
          if (done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 1'b1;
      holding <= 1'b0;
      frame_captured <= 1'b0;
      frame_dropped <= 1'b0;
      done <= 1'b0;
    end else begin
      free <= state == IDLE;
      holding <= (state == COMPUTE) | (state == EMIT);
      frame_captured <= (state == COLLECT) & take & last_word;
      frame_dropped <= (state == COLLECT) & !(take & last_word) & abort_seen;
      done <= (state == EMIT) & !done & pop & res_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_seen) begin
      frame_engine <= engine_seen;
    end
  end

  // Collect: the frame is dense from the word marked first, so the word
  // position only counts

  assign take = (state == COLLECT) & input_valid & (input_first | started);
  assign last_word = (word_slot == 4'd9) & (word_head == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || state != COLLECT) begin
      started <= 1'b0;
      word_slot <= '0;
      word_head <= '0;
      take_index <= '0;
    end else if (take) begin
      started <= 1'b1;
      word_slot <= word_slot == 4'd9 ? 4'd0 : word_slot + 4'd1;
      word_head <= word_slot == 4'd9 ? word_head + 2'd1 : word_head;
      if (word_slot != 4'd0 && word_slot != 4'd9) begin
        take_index <= take_index + 5'd1;
      end
    end
  end

  for (genvar h = 0; h < HEADS; h++) begin : g_head
    always_ff @(posedge clk) begin
      if (take && word_head == h && word_slot == 4'd0) begin
        head_max[h] <= input_data[31:0];
        head_empty[h] <= input_data[31:0] == FP32_NEG_INF;
      end else if (returning && return_head == h && return_slot == 4'd0) begin
        head_max[h] <= head_empty[h] ? FP32_NEG_INF : add_out;
      end
    end

    always_ff @(posedge clk) begin
      if (take && word_head == h && word_slot == 4'd9) begin
        head_sum[h] <= input_data[31:0];
      end else if (ln_out_valid && state == COMPUTE && ln_returned == h) begin
        head_sum[h] <= ln_out;
      end
    end
  end

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    always_ff @(posedge clk) begin
      if (take && take_index == c && word_slot != 4'd0 && word_slot != 4'd9) begin
        candidate_valid[c] <= input_data[45];
        candidate_row[c] <= input_data[44:32];
        candidate_value[c] <= input_data[31:0];
      end else if (returning && return_index == c && return_slot != 4'd0) begin
        candidate_value[c] <= candidate_valid[c] ? add_out : 32'd0;
      end
    end
  end

  // ln(s) of the four heads, issued back to back. An empty head has s = +0,
  // which the ln unit does not take, so it gets 1.0 and its result is unused.

  always_ff @(posedge clk) begin
    if (!rst_n || state != COMPUTE) begin
      ln_issued <= '0;
      ln_returned <= '0;
      ln_ready <= '0;
      ln_in_valid <= 1'b0;
    end else begin
      ln_in_valid <= ln_issued != 3'd4;
      if (ln_issued != 3'd4) begin
        ln_issued <= ln_issued + 3'd1;
      end
      if (ln_out_valid) begin
        ln_returned <= ln_returned + 2'd1;
        ln_ready[ln_returned] <= 1'b1;
      end
    end
  end

  // s is positive, so its sign bit is not stored
  always_ff @(posedge clk) begin
    ln_in <= head_empty[ln_issued[1:0]] ? FP32_ONE[30:0] : head_sum[ln_issued[1:0]][30:0];
  end

  lmh_ln u_ln (
    .clk(clk),
    .in_valid(ln_in_valid),
    .s({1'b0, ln_in}),
    .out_valid(ln_out_valid),
    .result(ln_out)
  );

  // Adds in a fixed order: for each head the LSE add (slot 0), then the eight
  // subtractions once the LSE is back. Results return in issue order, so a
  // second pair of counters says where each one goes.

  assign issue_now = (state == COMPUTE) & !issue_over
                   & (issue_slot == 4'd0 ? ln_ready[issue_head] : lse_ready[issue_head]);

  always_ff @(posedge clk) begin
    if (!rst_n || state != COMPUTE) begin
      issue_head <= '0;
      issue_slot <= '0;
      issue_index <= '0;
      issue_over <= 1'b0;
      add_in_valid <= 1'b0;
    end else begin
      add_in_valid <= issue_now;
      if (issue_now) begin
        issue_slot <= issue_slot == 4'd8 ? 4'd0 : issue_slot + 4'd1;
        issue_head <= issue_slot == 4'd8 ? issue_head + 2'd1 : issue_head;
        issue_over <= (issue_slot == 4'd8) & (issue_head == 2'd3);
        if (issue_slot != 4'd0) begin
          issue_index <= issue_index + 5'd1;
        end
      end
    end
  end

  // Operands of an empty head or an empty slot are replaced by zeros, because
  // the adder takes finite inputs only; such results are overwritten.
  always_comb begin
    if (issue_slot == 4'd0) begin
      operand_a = head_max[issue_head];
      operand_b = head_sum[issue_head];
      operand_zero = head_empty[issue_head];
    end else begin
      operand_a = candidate_value[issue_index];
      operand_b = head_max[issue_head];
      operand_zero = !candidate_valid[issue_index];
    end
  end

  always_ff @(posedge clk) begin
    add_a <= operand_zero ? 32'd0 : operand_a;
    add_b <= operand_zero ? 32'd0 : operand_b;
    add_subtract <= issue_slot != 4'd0;
  end

  lmh_fp32_add u_add (
    .clk(clk),
    .in_valid(add_in_valid),
    .a(add_a),
    .b(add_b),
    .subtract(add_subtract),
    .out_valid(add_out_valid),
    .result(add_out)
  );

  assign return_index = {return_head, 3'(return_slot - 4'd1)};

  always_ff @(posedge clk) begin
    if (!rst_n || state != COMPUTE) begin
      return_head <= '0;
      return_slot <= '0;
      lse_ready <= '0;
    end else if (returning) begin
      return_slot <= return_slot == 4'd8 ? 4'd0 : return_slot + 4'd1;
      return_head <= return_slot == 4'd8 ? return_head + 2'd1 : return_head;
      if (return_slot == 4'd0) begin
        lse_ready[return_head] <= 1'b1;
      end
    end
  end

  // Emit: per head eight candidate beats, then the LSE beat. Beats are read
  // into a register, written into a small store at the pins and moved from
  // there into the head register that drives the stream. res_tready moves only
  // the head; a freed place is counted back to the reader a cycle later, and
  // the four places cover that loop at full rate.

  assign emit_issue = (state == EMIT) & !emit_over & ((credits != 3'd0) | freed);

  always_ff @(posedge clk) begin
    if (!rst_n || state != EMIT) begin
      emit_head <= '0;
      emit_slot <= '0;
      emit_index <= '0;
      emit_over <= 1'b0;
    end else if (emit_issue) begin
      emit_slot <= emit_slot == 4'd8 ? 4'd0 : emit_slot + 4'd1;
      emit_head <= emit_slot == 4'd8 ? emit_head + 2'd1 : emit_head;
      emit_over <= (emit_slot == 4'd8) & (emit_head == 2'd3);
      if (emit_slot != 4'd8) begin
        emit_index <= emit_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(STORE_DEPTH + 1);
    end else if (emit_issue && !freed) begin
      credits <= credits - 3'd1;
    end else if (freed && !emit_issue) begin
      credits <= credits + 3'd1;
    end
  end

  always_comb begin
    if (emit_slot == 4'd8) begin
      beat_valid = 1'b1;
      beat_kind = 1'b1;
      beat_token = '0;
      beat_value = head_max[emit_head];
      beat_rank = 3'd0;
    end else begin
      beat_valid = candidate_valid[emit_index];
      beat_kind = 1'b0;
      beat_token = candidate_valid[emit_index] ? {frame_engine, candidate_row[emit_index]} : '0;
      beat_value = candidate_value[emit_index];
      beat_rank = emit_slot[2:0];
    end
  end

  always_ff @(posedge clk) begin
    read_beat <= {(emit_slot == 4'd8) & (emit_head == 2'd3), beat_valid, beat_kind, emit_head, beat_rank, beat_token, beat_value};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= emit_issue;
    end
  end

  // Store and head at the pins

  assign pop = res_tvalid & res_tready;
  assign store_ready = store_count != 2'd0;
  assign head_load = store_ready & (!res_tvalid | pop);

  always_ff @(posedge clk) begin
    if (read_valid) begin
      store_beat[store_write] <= read_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
    end else begin
      if (read_valid) begin
        store_write <= store_write == 2'(STORE_DEPTH - 1) ? 2'd0 : store_write + 2'd1;
      end
      if (head_load) begin
        store_read <= store_read == 2'(STORE_DEPTH - 1) ? 2'd0 : store_read + 2'd1;
      end
      if (read_valid && !head_load) begin
        store_count <= store_count + 2'd1;
      end else if (head_load && !read_valid) begin
        store_count <= store_count - 2'd1;
      end
    end
  end

  // The head has a reset so that the stream shows no unknown data before the
  // first step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      head_beat <= '0;
    end else if (head_load) begin
      res_tvalid <= 1'b1;
      {res_tlast, head_beat} <= store_beat[store_read];
    end else if (pop) begin
      res_tvalid <= 1'b0;
    end
  end

  assign res_tdata = {8'd0, head_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 1'b0;
    end else begin
      freed <= pop;
    end
  end

endmodule
