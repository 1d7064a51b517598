// AHB-Lite register slave on the fabric clock. Fabric-side registers answer
// with zero wait states. Writes that send a command to the core (CTRL,
// PWR_IDLE, PWR_OFF_MIN) wait while the previous command is still crossing,
// and core-side registers answer ERROR while the core domain is in reset.
// The address phase is held in flops without reset, so a transfer taken while
// this logic is in reset waits and then completes once the reset is over.
module lmh_ahb_regs
  import lmh_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,
  output logic                    irq,

  output logic                    command_send,
  output logic [COMMAND_BITS-1:0] command_data,
  input  logic                    command_busy,

  input  logic [STATUS_BITS-1:0]  status_levels,
  input  logic [EVENT_BITS-1:0]   status_events,
  output logic                    status_restart,

  input  logic                    core_in_reset,
  input  logic                    core_times_lost
);

  logic        phase_valid;
  logic        phase_write;
  logic [9:0]  phase_word;

  logic        core_reset;
  logic        times_lost;
  logic        select_ctrl;
  logic        select_hidden;
  logic        select_rows;
  logic        select_engine;
  logic        select_idle;
  logic        select_off_min;
  logic        select_error;
  logic        select_irq_enable;
  logic        select_irq_status;
  logic        core_side;
  logic        command_write;
  logic        command_blocked;
  logic        error_first;
  logic        error_second;
  logic        wait_now;
  logic        complete;
  logic        write_now;
  logic [31:0] read_value;

  logic [HIDDEN_BITS-1:0] hidden;
  logic [ROW_BITS-1:0]    rows;
  logic [3:0]             engine;
  logic [15:0]            idle_units;
  logic [15:0]            off_min;
  logic [5:0]             error_bits;
  logic [1:0]             irq_enable;
  logic [1:0]             irq_status;
  logic                   irq_done;
  logic                   busy_flag;
  logic                   resend_flag;
  logic                   resend_needed;
  logic                   resend_now;

  logic [2:0]             status_phase;
  logic [1:0]             status_power;
  logic                   status_emit;
  logic [31:0]            status_steps;
  logic [31:0]            status_cycles;
  logic                   busy;
  logic                   config_ok;

  logic [2:0]             ctrl_bits;
  logic                   ctrl_write;
  logic                   ctrl_multiple;
  logic                   ctrl_start;
  logic                   start_ok;
  logic                   ctrl_power_up;
  logic                   ctrl_power_down;
  logic                   idle_write;
  logic                   off_min_write;
  logic [5:0]             new_errors;

  // Core state seen from the fabric

  lmh_sync u_core_reset_sync (
    .clk(clk),
    .d(core_in_reset),
    .q(core_reset)
  );

  lmh_sync u_times_lost_sync (
    .clk(clk),
    .d(core_times_lost),
    .q(times_lost)
  );

  assign status_restart = core_reset | times_lost;

  assign status_phase = status_levels[2:0];
  assign status_power = status_levels[4:3];
  assign status_emit = status_levels[5];
  assign status_steps = status_levels[37:6];
  assign status_cycles = status_levels[69:38];

  // Address phase, taken whenever the bus is ready, also during reset. The
  // register selects are decoded here and held with it.

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_word <= ahb_haddr[11:2];
      select_ctrl <= ahb_haddr[11:2] == REG_CTRL[11:2];
      select_hidden <= ahb_haddr[11:2] == REG_HIDDEN[11:2];
      select_rows <= ahb_haddr[11:2] == REG_ROWS[11:2];
      select_engine <= ahb_haddr[11:2] == REG_ENGINE[11:2];
      select_idle <= ahb_haddr[11:2] == REG_PWR_IDLE[11:2];
      select_off_min <= ahb_haddr[11:2] == REG_PWR_OFF_MIN[11:2];
      select_error <= ahb_haddr[11:2] == REG_ERROR[11:2];
      select_irq_enable <= ahb_haddr[11:2] == REG_IRQ_ENABLE[11:2];
      select_irq_status <= ahb_haddr[11:2] == REG_IRQ_STATUS[11:2];
      core_side <= ahb_haddr[11:2] inside {REG_CTRL[11:2], REG_PWR_IDLE[11:2], REG_PWR_OFF_MIN[11:2],
                                            REG_STEP_COUNT[11:2], REG_CYCLE_COUNT[11:2]};
      command_write <= ahb_hwrite & (ahb_haddr[11:2] inside {REG_CTRL[11:2], REG_PWR_IDLE[11:2], REG_PWR_OFF_MIN[11:2]});
    end
  end

  // Response

  assign resend_needed = resend_flag | times_lost;
  assign command_blocked = command_busy | resend_needed;

  // Registers with a reset ignore writes while in reset, so rst_n enters only
  // the response and the command send, not every write enable.
  assign error_first = phase_valid & rst_n & !error_second & core_side & core_reset;
  assign wait_now = phase_valid & (!rst_n | (!error_second & !error_first & command_write & command_blocked));
  assign complete = phase_valid & !error_second & !(core_side & core_reset) & !(command_write & command_blocked);
  assign write_now = complete & phase_write;

  assign ahb_hreadyout = !wait_now & !error_first;
  assign ahb_hresp = error_first | error_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // Commands

  assign busy = busy_flag | (status_phase != PHASE_IDLE);
  assign config_ok = (hidden >= 13'd256) & (hidden <= 13'd4096) & (hidden[4:0] == 5'd0)
                   & (rows != 11'd0) & (rows <= 11'd1024);

  assign ctrl_bits = ahb_hwdata[2:0];
  assign ctrl_write = write_now & select_ctrl;
  assign ctrl_multiple = (ctrl_bits[0] & ctrl_bits[1]) | (ctrl_bits[0] & ctrl_bits[2]) | (ctrl_bits[1] & ctrl_bits[2]);
  assign ctrl_start = ctrl_write & (ctrl_bits == 3'b001);
  assign start_ok = ctrl_start & !busy & config_ok;
  assign ctrl_power_up = ctrl_write & (ctrl_bits == 3'b010);
  assign ctrl_power_down = ctrl_write & (ctrl_bits == 3'b100);
  assign idle_write = write_now & select_idle;
  assign off_min_write = write_now & select_off_min;

  // Both power times are sent again after every reset of either domain, so
  // the core always runs with the values that the registers show.
  assign resend_now = resend_needed & !command_busy & !core_reset;

  assign command_send = rst_n & (start_ok | ctrl_power_up | ctrl_power_down | idle_write | off_min_write | resend_now);

  // A single CTRL bit maps onto the command codes as {bit 2, bit 1}, so the
  // write data reaches the command word through the type bits alone.
  always_comb begin
    if (ctrl_write) begin
      command_data = {ctrl_bits[2:1], 4'd0, engine, rows, hidden};
    end else if (idle_write) begin
      command_data = {COMMAND_POWER_TIMES, off_min, ahb_hwdata[15:0]};
    end else if (off_min_write) begin
      command_data = {COMMAND_POWER_TIMES, ahb_hwdata[15:0], idle_units};
    end else begin
      command_data = {COMMAND_POWER_TIMES, off_min, idle_units};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_flag <= 1'b1;
      busy_flag <= 1'b0;
    end else begin
      if (resend_now || idle_write || off_min_write) begin
        resend_flag <= 1'b0;
      end
      if (start_ok) begin
        busy_flag <= 1'b1;
      end else if (status_events[EVENT_STEP_END] || status_restart) begin
        busy_flag <= 1'b0;
      end
    end
  end

  // Configuration and power times

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hidden <= 13'd4096;
      rows <= 11'd1024;
      engine <= 4'd0;
      idle_units <= 16'd0;
      off_min <= 16'd64;
      irq_enable <= 2'd0;
    end else begin
      if (write_now && select_hidden) begin
        hidden <= ahb_hwdata[12:0];
      end
      if (write_now && select_rows) begin
        rows <= ahb_hwdata[10:0];
      end
      if (write_now && select_engine) begin
        engine <= ahb_hwdata[3:0];
      end
      if (idle_write) begin
        idle_units <= ahb_hwdata[15:0];
      end
      if (off_min_write) begin
        off_min <= ahb_hwdata[15:0];
      end
      if (write_now && select_irq_enable) begin
        irq_enable <= ahb_hwdata[1:0];
      end
    end
  end

  // Errors and interrupt; a new event wins over a clear in the same cycle.
  // IRQ_STATUS.ERROR is no flag of its own, it shows that an ERROR bit is set.

  assign irq_status = {|error_bits, irq_done};

  assign new_errors[0] = status_events[EVENT_HS_TLAST];
  assign new_errors[1] = status_events[EVENT_POWER_LOSS];
  assign new_errors[2] = ctrl_start & !config_ok;
  assign new_errors[3] = (ctrl_start & busy) | status_events[EVENT_BUSY];
  assign new_errors[4] = ctrl_write & ctrl_multiple;
  assign new_errors[5] = status_events[EVENT_NONFINITE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= '0;
      irq_done <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (write_now && select_error) begin
        error_bits <= (error_bits & ~ahb_hwdata[5:0]) | new_errors;
      end else begin
        error_bits <= error_bits | new_errors;
      end
      if (write_now && select_irq_status) begin
        irq_done <= (irq_done & !ahb_hwdata[0]) | status_events[EVENT_DONE];
      end else begin
        irq_done <= irq_done | status_events[EVENT_DONE];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Read data

  always_comb begin
    case (phase_word)
      REG_ID[11:2]: read_value = ENGINE_ID;
      REG_HIDDEN[11:2]: read_value = {19'd0, hidden};
      REG_ROWS[11:2]: read_value = {21'd0, rows};
      REG_ENGINE[11:2]: read_value = {28'd0, engine};
      REG_PWR_IDLE[11:2]: read_value = {16'd0, idle_units};
      REG_PWR_OFF_MIN[11:2]: read_value = {16'd0, off_min};
      REG_STATUS[11:2]: read_value = {24'd0, core_reset, status_power, status_phase, status_emit, busy};
      REG_ERROR[11:2]: read_value = {26'd0, error_bits};
      REG_IRQ_ENABLE[11:2]: read_value = {30'd0, irq_enable};
      REG_IRQ_STATUS[11:2]: read_value = {30'd0, irq_status};
      REG_STEP_COUNT[11:2]: read_value = status_steps;
      REG_CYCLE_COUNT[11:2]: read_value = status_cycles;
      default: read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = phase_valid & !phase_write ? read_value : 32'd0;

endmodule
