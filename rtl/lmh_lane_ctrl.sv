// Lane control: step configuration, row count and status
//
// A start clears the status at once and captures the configuration for the
// whole step, and the units see it one cycle later. The step is final once the
// dot array has delivered all its rows and every unit is idle again.
module lmh_lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // North pins
  input  logic        ctl_start,
  input  logic [12:0] ctl_hidden,
  input  logic [10:0] ctl_rows,
  input  logic [2:0]  ctl_lane,
  output logic        sts_final,
  output logic        sts_nonfinite,

  // Step configuration for the units
  output logic        step_start,
  output logic [12:0] step_hidden,
  output logic [10:0] step_rows,
  output logic [2:0]  lane,

  // Progress
  input  logic        row_valid,
  input  logic [3:0]  row_finite,
  input  logic        dot_idle,
  input  logic        lse_idle,
  input  logic        candidate_idle
);

  logic        start_pin;
  logic [12:0] hidden_pin;
  logic [10:0] rows_pin;
  logic        running;
  logic [10:0] rows_done;
  logic        settled;

  // North registers
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      start_pin <= 1'b0;
    end else begin
      start_pin <= ctl_start;
    end
  end

  always_ff @(posedge clk) begin
    hidden_pin <= ctl_hidden;
    rows_pin <= ctl_rows;
    lane <= ctl_lane;
  end

  // Step configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_start <= 1'b0;
      step_hidden <= 13'd0;
      step_rows <= 11'd0;
    end else begin
      step_start <= start_pin;
      if (start_pin) begin
        step_hidden <= hidden_pin;
        step_rows <= rows_pin;
      end
    end
  end

  // Rows delivered
  always_ff @(posedge clk) begin
    if (!rst_n || start_pin) begin
      rows_done <= 11'd0;
    end else if (row_valid) begin
      rows_done <= rows_done + 11'd1;
    end
  end

  // The candidate unit is busy for 28 cycles after every row, which also
  // covers an idle flag of the log-sum-exp that trails its row by a few cycles
  assign settled = rows_done == step_rows && dot_idle && lse_idle && candidate_idle;

  // Status. A start clears it straight from the pin, so that it reads low
  // from the cycle after the start on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start_pin) begin
      running <= 1'b1;
    end else if (settled) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ctl_start) begin
      sts_final <= 1'b0;
      sts_nonfinite <= 1'b0;
    end else begin
      if (running && settled) begin
        sts_final <= 1'b1;
      end
      if (row_valid && !(&row_finite)) begin
        sts_nonfinite <= 1'b1;
      end
    end
  end

endmodule
