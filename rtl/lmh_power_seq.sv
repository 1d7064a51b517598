// Lane power sequencer in the core clock domain. It runs the four-phase
// handshake with the regulator, owns the clamp enable, the lanes' synchronous
// reset and their clock gate, and powers the lanes down after an idle time or
// on command once no step needs them. A fall of power-good while the lanes are
// on raises the clamp enable at the next edge and continues as a power-down.
module lmh_power_seq
  import lmh_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    command_valid,
  input  logic [COMMAND_BITS-1:0] command_data,
  input  logic                    step_begin,
  input  logic                    step_waiting,
  input  logic                    step_active,
  input  logic                    good,

  output logic                    request,
  output logic                    clamp_enable,
  output logic                    lane_reset_n,
  output logic                    lane_clock_enable,
  output logic                    lanes_on,
  output logic                    power_lost,
  output logic [1:0]              state_code,
  output logic                    times_lost,
  output logic                    in_reset
);

  typedef enum logic [3:0] {
    OFF,
    UP_WAIT,
    UP_RESET,
    UP_RELEASE,
    ON,
    DOWN_CLAMP,
    DOWN_RESET,
    DOWN_CLOCK,
    DOWN_WAIT,
    DOWN_OFF
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  count;
  logic        count_zero;
  logic [3:0]  count_load;
  logic [15:0] off_count;
  logic        off_carry;
  logic        off_done;
  logic        keep_on;
  logic        down_pending;
  logic        want_on;
  logic        go_down;
  logic [15:0] idle_units;
  logic [15:0] off_min;
  logic [7:0]  idle_prescale;
  logic [15:0] idle_count;
  logic        idle_timeout;
  logic        idle_reset;
  logic        idle_run;
  logic        idle_tick;
  logic        idle_carry;
  logic        idle_full;
  logic        power_up_command;
  logic        power_down_command;
  logic        times_command;
  logic        lost_now;

  // Commands

  assign power_up_command = command_valid & (command_data[33:32] == COMMAND_POWER_UP);
  assign power_down_command = command_valid & (command_data[33:32] == COMMAND_POWER_DOWN);
  assign times_command = command_valid & (command_data[33:32] == COMMAND_POWER_TIMES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_units <= 16'd0;
      off_min <= 16'd64;
      times_lost <= 1'b1;
    end else if (times_command) begin
      idle_units <= command_data[15:0];
      off_min <= command_data[31:16];
      times_lost <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // Whether the lanes should be on

  assign lost_now = (state == ON) & !good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_on <= 1'b0;
      down_pending <= 1'b0;
    end else begin
      if (power_up_command || step_begin) begin
        keep_on <= 1'b1;
      end else if (lost_now || idle_timeout || (down_pending && !step_active)) begin
        keep_on <= 1'b0;
      end
      if (power_up_command) begin
        down_pending <= 1'b0;
      end else if (power_down_command) begin
        down_pending <= 1'b1;
      end else if (!step_active) begin
        down_pending <= 1'b0;
      end
    end
  end

  assign want_on = keep_on | step_waiting;
  assign go_down = !want_on & !step_active;

  // Idle time in units of 256 cycles, counted while the lanes are on and no
  // step needs them, whatever PWR_IDLE says, so that a smaller PWR_IDLE acts at
  // once. The upper byte of the count follows the lower one a cycle late and
  // the count stops at its top, so for a cycle the count can read a value it
  // has passed, which only delays a time-out by that cycle.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_run <= 1'b0;
    end else begin
      idle_run <= (state == ON) & !step_active;
    end
  end

  assign idle_reset = !rst_n || !idle_run;

  always_ff @(posedge clk) begin
    if (idle_reset) begin
      idle_prescale <= 8'd0;
      idle_tick <= 1'b0;
      idle_count <= 16'd0;
      idle_carry <= 1'b0;
      idle_full <= 1'b0;
      idle_timeout <= 1'b0;
    end else begin
      idle_prescale <= idle_prescale + 8'd1;
      idle_tick <= (idle_prescale == 8'd255) & !idle_full;
      if (idle_tick) begin
        idle_count[7:0] <= idle_count[7:0] + 8'd1;
      end
      idle_carry <= idle_tick & (idle_count[7:0] == 8'd255);
      if (idle_carry) begin
        idle_count[15:8] <= idle_count[15:8] + 8'd1;
      end
      idle_full <= idle_count == 16'hFFFF;
      idle_timeout <= (idle_units != 16'd0) & (idle_count >= idle_units);
    end
  end

  // Sequence

  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (want_on) begin
          state_next = UP_WAIT;
        end
      end
      // A power-up, once requested, waits for good before it can turn back,
      // so the regulator always sees a whole handshake. If the lanes are no
      // longer wanted by then, the request falls at once and the lanes' clock
      // never starts.
      UP_WAIT: begin
        if (good && go_down) begin
          state_next = DOWN_WAIT;
        end else if (good) begin
          state_next = UP_RESET;
        end
      end
      UP_RESET: begin
        if (!good || go_down) begin
          state_next = DOWN_RESET;
        end else if (count_zero) begin
          state_next = UP_RELEASE;
        end
      end
      UP_RELEASE: begin
        if (!good || go_down) begin
          state_next = DOWN_RESET;
        end else if (count_zero) begin
          state_next = ON;
        end
      end
      ON: begin
        if (!good) begin
          state_next = DOWN_RESET;
        end else if (go_down) begin
          state_next = DOWN_CLAMP;
        end
      end
      DOWN_CLAMP: begin
        if (count_zero) begin
          state_next = DOWN_RESET;
        end
      end
      DOWN_RESET: begin
        if (count_zero) begin
          state_next = DOWN_CLOCK;
        end
      end
      DOWN_CLOCK: begin
        if (count_zero) begin
          state_next = DOWN_WAIT;
        end
      end
      // After a reset the minimum off time is only known once the registers
      // have sent it again, so the off time starts after that.
      DOWN_WAIT: begin
        if (!good && !times_lost) begin
          state_next = DOWN_OFF;
        end
      end
      DOWN_OFF: begin
        if (off_done) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = DOWN_WAIT;
      end
    endcase
  end

  // A core reset leaves the sequencer waiting for power-good to fall, so a
  // start soon after the reset never sees the stale good of the last power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DOWN_WAIT;
    end else begin
      state <= state_next;
    end
  end

  // The short waits of the sequence count down from a value loaded on
  // entering the state, with the zero flag kept beside the count so that no
  // compare feeds the next state. The lanes see their reset and clamps through
  // one more stage, the clamps through two, so the release waits four cycles
  // and the clamps get two before the reset to keep the order at the lanes.
  always_comb begin
    case (state_next)
      UP_RESET: count_load = 4'd15;
      UP_RELEASE: count_load = 4'd3;
      DOWN_CLAMP: count_load = 4'd1;
      DOWN_RESET: count_load = 4'd3;
      DOWN_CLOCK: count_load = 4'd1;
      default: count_load = 4'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      count_zero <= 1'b1;
    end else if (state_next != state) begin
      count <= count_load;
      count_zero <= count_load == 4'd0;
    end else if (!count_zero) begin
      count <= count - 4'd1;
      count_zero <= count == 4'd1;
    end
  end

  // Off time, counted up in two bytes like the idle time; the lanes count as
  // off a cycle or two after PWR_OFF_MIN cycles, never before.
  always_ff @(posedge clk) begin
    if (!rst_n || state != DOWN_OFF) begin
      off_count <= 16'd0;
      off_carry <= 1'b0;
      off_done <= 1'b0;
    end else begin
      off_count[7:0] <= off_count[7:0] + 8'd1;
      off_carry <= off_count[7:0] == 8'd254;
      if (off_carry) begin
        off_count[15:8] <= off_count[15:8] + 8'd1;
      end
      off_done <= off_count >= off_min;
    end
  end

  // Outputs, all from flops

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      clamp_enable <= 1'b1;
      lane_reset_n <= 1'b0;
      lane_clock_enable <= 1'b0;
      power_lost <= 1'b0;
    end else begin
      request <= state_next inside {UP_WAIT, UP_RESET, UP_RELEASE, ON, DOWN_CLAMP, DOWN_RESET, DOWN_CLOCK};
      clamp_enable <= state_next != ON;
      lane_reset_n <= state_next inside {UP_RELEASE, ON, DOWN_CLAMP};
      lane_clock_enable <= state_next inside {UP_RESET, UP_RELEASE, ON, DOWN_CLAMP, DOWN_RESET};
      power_lost <= lost_now;
    end
  end

  // The clamps are released exactly while the lanes are on
  assign lanes_on = !clamp_enable;

  always_comb begin
    case (state)
      OFF: state_code = POWER_OFF;
      UP_WAIT, UP_RESET, UP_RELEASE: state_code = POWER_UP;
      ON: state_code = POWER_ON;
      default: state_code = POWER_DOWN;
    endcase
  end

endmodule
