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

  assign rst_n = scan_mode ? rst_n_pin : stage2;

endmodule
