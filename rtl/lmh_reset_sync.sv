// Reset synchronizer, bypassed in scan mode
module lmh_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // Bypass select from kit cells, so that synthesis never folds the raw pin into the reset logic
  // behind it and case analysis on scan_mode cuts the pin's path in functional mode.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_select_invert (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(scan_mode),
    .A2(rst_n_pin),
    .B1(scan_mode_n),
    .B2(stage2),
    .Y(rst_n)
  );

endmodule
