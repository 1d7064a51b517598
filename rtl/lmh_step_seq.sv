// Step sequencer. A start taken from the registers waits for the lanes to be
// on, pulses ctl_start, opens the hidden-state packet, then takes exactly
// rows x H/8 weight beats, waits for every lane to be final and for the result
// unit to be free, and has the empty frame fed into lane 0. After an error the
// step drains the rest of its hidden-state packet and weight beats, sends no
// results and returns to idle. Signals from the loader and the result unit, at
// the ends of the band, are registered on arrival.
module lmh_step_seq
  import lmh_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       command_valid,
  input  logic [COMMAND_BITS-1:0]    command_data,

  input  logic                       lanes_on,
  input  logic                       power_lost,
  output logic                       step_begin,
  output logic                       step_waiting,
  output logic                       step_active,

  output logic                       load_discard,
  input  logic                       packet_open,
  input  logic                       load_done,
  input  logic                       tlast_error,

  input  logic                       w_valid,
  output logic                       w_ready,
  output logic                       weights_forward,

  output logic                       lanes_start,
  output logic [HIDDEN_BITS-1:0]     hidden,
  output logic [ROW_BITS-1:0]        rows,
  output logic [3:0]                 engine,
  input  logic                       all_final,
  input  logic                       any_nonfinite,

  input  logic                       result_free,
  input  logic                       result_holding,
  input  logic                       frame_captured,
  input  logic                       frame_dropped,
  input  logic                       result_done,
  output logic                       collect_begin,
  output logic                       collect_abort,

  output logic                       emitting,
  output logic [2:0]                 phase,
  output logic [EVENT_BITS-1:0]      events,
  output logic [31:0]                step_count,
  output logic [31:0]                cycle_count
);

  localparam bit FULL_RATE = LANE_WEIGHTS == 8;

  typedef enum logic [2:0] {
    IDLE,
    POWER_WAIT,
    LOAD,
    COMPUTE,
    MERGE_WAIT,
    MERGE,
    DISCARD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        start_command;
  logic        start_taken;
  logic        failing;
  logic        accept;
  logic        accepted;
  logic [1:0]  block_beat;
  logic        block_wrap;
  logic        row_wrap;
  logic [6:0]  blocks_left;
  logic [10:0] rows_left;
  logic [6:0]  blocks_less;
  logic [6:0]  row_blocks;
  logic [10:0] step_rows;
  logic [10:0] rows_less;
  logic        last_block;
  logic        weights_done;
  logic        last_weight;
  logic        weights_open;
  logic        weights_open_next;
  logic        packet_seen;
  logic        load_seen;
  logic        tlast_seen;
  logic        free_seen;
  logic        captured_seen;
  logic        dropped_seen;
  logic        done_seen;
  logic [31:0] run_cycles;
  logic [2:0]  run_full;
  logic [31:0] emit_cycles;
  logic [2:0]  emit_full;
  logic [2:0]  step_full;

  // Arrivals from the ends of the band

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_seen <= 1'b0;
      load_seen <= 1'b0;
      tlast_seen <= 1'b0;
      free_seen <= 1'b1;
      emitting <= 1'b0;
      captured_seen <= 1'b0;
      dropped_seen <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      packet_seen <= packet_open;
      load_seen <= load_done;
      tlast_seen <= tlast_error;
      free_seen <= result_free;
      emitting <= result_holding;
      captured_seen <= frame_captured;
      dropped_seen <= frame_dropped;
      done_seen <= result_done;
    end
  end

  assign start_command = command_valid & (command_data[33:32] == COMMAND_START);
  assign start_taken = start_command & (state == IDLE);

  // Step state

  assign failing = tlast_seen | power_lost;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_command) begin
          state_next = POWER_WAIT;
        end
      end
      POWER_WAIT: begin
        if (lanes_on) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (failing) begin
          state_next = DISCARD;
        end else if (load_seen) begin
          state_next = COMPUTE;
        end
      end
      COMPUTE: begin
        if (power_lost) begin
          state_next = DISCARD;
        end else if (weights_done && all_final) begin
          state_next = MERGE_WAIT;
        end
      end
      MERGE_WAIT: begin
        if (power_lost) begin
          state_next = DISCARD;
        end else if (free_seen) begin
          state_next = MERGE;
        end
      end
      // A power loss in the merge asks the result unit to drop the frame; if
      // the frame was already complete the step still ends with its results.
      MERGE: begin
        if (captured_seen) begin
          state_next = IDLE;
        end else if (dropped_seen) begin
          state_next = DISCARD;
        end
      end
      DISCARD: begin
        if (!packet_seen && weights_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_comb begin
    case (state)
      POWER_WAIT: phase = PHASE_POWER_WAIT;
      LOAD: phase = PHASE_LOAD;
      COMPUTE: phase = PHASE_COMPUTE;
      MERGE_WAIT, MERGE: phase = PHASE_MERGE;
      DISCARD: phase = PHASE_DISCARD;
      default: phase = PHASE_IDLE;
    endcase
  end

  assign load_discard = state == DISCARD;
  assign weights_forward = state == COMPUTE;

  // Configuration of the step, captured with its start

  // The configuration has a reset so that the lanes' configuration inputs are
  // known before the first step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hidden <= '0;
      rows <= '0;
      engine <= '0;
    end else if (start_taken) begin
      hidden <= command_data[12:0];
      rows <= command_data[23:13];
      engine <= command_data[27:24];
    end
  end

  // Pulses at the step's start and at the merge

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_begin <= 1'b0;
      lanes_start <= 1'b0;
      collect_begin <= 1'b0;
      collect_abort <= 1'b0;
      step_active <= 1'b0;
      step_waiting <= 1'b0;
    end else begin
      step_begin <= start_taken;
      lanes_start <= (state == POWER_WAIT) & lanes_on;
      collect_begin <= (state == MERGE_WAIT) & (state_next == MERGE);
      collect_abort <= (state == MERGE) & power_lost;
      step_active <= (state_next != IDLE) | !free_seen;
      step_waiting <= state_next == POWER_WAIT;
    end
  end

  // Weight beats are counted a cycle after they are taken, in blocks of four,
  // so that no counter hangs on w_valid. A block's count changes a cycle after
  // its last beat, well before the block's own last beat is next looked at.
  // The beat taken now is the last of the step if the counted beats reach the
  // last one, looking one beat further when the previous beat is not counted yet.

  assign accept = w_valid & w_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || lanes_start) begin
      block_beat <= '0;
      block_wrap <= 1'b0;
      row_wrap <= 1'b0;
    end else begin
      if (accepted) begin
        block_beat <= block_beat + 2'd1;
      end
      block_wrap <= accepted & (block_beat == 2'd3);
      row_wrap <= block_wrap & (blocks_left == 7'd0);
    end
  end

  // The decremented counts are registered ahead of use; a count changes at
  // most once in four cycles.
  always_ff @(posedge clk) begin
    if (lanes_start) begin
      blocks_left <= row_blocks;
      rows_left <= step_rows;
    end else begin
      if (block_wrap) begin
        blocks_left <= blocks_left == 7'd0 ? row_blocks : blocks_less;
      end
      if (row_wrap) begin
        rows_left <= rows_less;
      end
    end
  end

  always_ff @(posedge clk) begin
    blocks_less <= blocks_left - 7'd1;
    rows_less <= rows_left - 11'd1;
    row_blocks <= 7'(hidden[12:5] - 8'd1);
    step_rows <= rows - 11'd1;
  end

  assign last_block = (rows_left == 11'd0) & (blocks_left == 7'd0);
  assign last_weight = last_block & (accepted ? (block_beat == 2'd2) : (block_beat == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weights_done <= 1'b1;
    end else if (lanes_start) begin
      weights_done <= 1'b0;
    end else if (accept && last_weight) begin
      weights_done <= 1'b1;
    end
  end

  assign weights_open = (state_next == COMPUTE) | (state_next == DISCARD);
  assign weights_open_next = weights_open & !weights_done & !(accept & last_weight);

  // At four weights a lane cycle a beat is taken at most every other cycle,
  // except while discarding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_ready <= 1'b0;
    end else begin
      w_ready <= weights_open_next & (FULL_RATE | (state_next == DISCARD) | !accept);
    end
  end

  // Status events

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[EVENT_STEP_END] <= (state != IDLE) & (state_next == IDLE);
      events[EVENT_DONE] <= done_seen;
      events[EVENT_HS_TLAST] <= tlast_seen & (state == LOAD);
      events[EVENT_POWER_LOSS] <= power_lost;
      events[EVENT_BUSY] <= start_command & (state != IDLE);
      events[EVENT_NONFINITE] <= (state == COMPUTE) & (state_next == MERGE_WAIT) & any_nonfinite;
    end
  end

  // Counters. Each counts in bytes, and a byte steps when the flags of all
  // bytes below it say 255. The flags are kept exact a cycle ahead, so no
  // carry runs through more than one byte. The run count starts with the step
  // and is handed to the emit count when the frame is captured, because the
  // next step may start while this one still sends its results.

  function automatic logic [34:0] count_step(input logic [31:0] value, input logic [2:0] full, input logic enable);
    logic [31:0] next;
    logic [2:0]  next_full;
    logic [3:0]  carry;
    carry[0] = enable;
    carry[1] = enable & full[0];
    carry[2] = enable & full[0] & full[1];
    carry[3] = enable & full[0] & full[1] & full[2];
    for (int index = 0; index < 4; index++) begin
      next[8*index +: 8] = value[8*index +: 8] + 8'(carry[index]);
    end
    for (int index = 0; index < 3; index++) begin
      next_full[index] = value[8*index +: 8] == (carry[index] ? 8'd254 : 8'd255);
    end
    return {next_full, next};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || start_taken) begin
      run_full <= '0;
      run_cycles <= 32'd1;
    end else begin
      {run_full, run_cycles} <= count_step(run_cycles, run_full, 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_full <= '0;
      emit_cycles <= '0;
    end else if (captured_seen) begin
      {emit_full, emit_cycles} <= count_step(run_cycles, run_full, 1'b1);
    end else begin
      {emit_full, emit_cycles} <= count_step(emit_cycles, emit_full, 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_full <= '0;
      step_count <= '0;
      cycle_count <= '0;
    end else begin
      {step_full, step_count} <= count_step(step_count, step_full, done_seen);
      if (done_seen) begin
        cycle_count <= emit_cycles;
      end
    end
  end

endmodule
