// Four-state reset check of the top: no control output may stay unknown once reset has acted
`timescale 1ns/1ps

module reset_tb;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         w_ready;
  logic         hs_tready;
  logic         res_tvalid;
  logic [63:0]  res_tdata;
  logic         res_tlast;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         pwr_lane_req;
  logic         irq;
  logic [36:0]  scan_out;

  always #0.4165 core_clk = !core_clk;
  always #1.0 fabric_clk = !fabric_clk;

  // Inputs idle, with ahb_hready high on an idle bus
  lmh_top dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .w_valid(1'b0),
    .w_ready(w_ready),
    .w_data('0),
    .w_scale('0),
    .hs_tvalid(1'b0),
    .hs_tready(hs_tready),
    .hs_tdata('0),
    .hs_tlast(1'b0),
    .res_tvalid(res_tvalid),
    .res_tready(1'b1),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .pwr_lane_req(pwr_lane_req),
    .pwr_lane_good(1'b0),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{"w_ready", "hs_tready", "res_tvalid", "res_tlast", "ahb_hreadyout",
                                         "ahb_hresp", "irq", "pwr_lane_req"};

  logic [OUTPUTS-1:0] controls;
  assign controls = {pwr_lane_req, irq, ahb_hresp, ahb_hreadyout, res_tlast, res_tvalid, hs_tready, w_ready};

  bit   checking = 1'b0;
  int   unknown_samples = 0;
  int   samples = 0;
  logic [OUTPUTS-1:0] reported = '0;

  // Sampling on both clocks
  task automatic sample(string clock_name);
    if (!checking) return;
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(controls[index])) begin
        unknown_samples++;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("UNKNOWN %s at %0.3f ns (%s clock)", NAMES[index], $realtime, clock_name);
        end
      end
    end
  endtask

  always @(negedge core_clk) sample("core");
  always @(negedge fabric_clk) sample("fabric");

  // A reset must act within three cycles of its clock, so the check starts
  // after 8 fabric cycles (20 core cycles) of a held reset.
  task automatic hold_reset(int fabric_cycles);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (8) @(posedge fabric_clk);
    checking = 1'b1;
    repeat (fabric_cycles - 8) @(posedge fabric_clk);
    #0.3;
    core_rst_n = 1'b1;
    #0.45;
    fabric_rst_n = 1'b1;
  endtask

  // The lanes' assertions see an unknown reset before the first edges have
  // reached their synchronizers, so they wait for the power-on reset to act.
  initial begin
    $assertoff(0, dut);
    repeat (8) @(posedge fabric_clk);
    $asserton(0, dut);
  end

  initial begin
    // Power-on reset from an unknown state
    hold_reset(40);
    repeat (400) @(posedge core_clk);

    // A second reset of the minimum length while running
    checking = 1'b0;
    @(posedge fabric_clk);
    #0.7;
    hold_reset(16);
    repeat (400) @(posedge core_clk);

    $display("reset-sim: %0d samples of %0d control outputs, %0d unknown", samples, OUTPUTS, unknown_samples);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("  %s: %s", NAMES[index], reported[index] ? "unknown" : "known");
    end
    if (samples == 0) begin
      $error("reset-sim: nothing was sampled");
    end else if (unknown_samples != 0) begin
      $error("reset-sim: FAIL");
    end else begin
      $display("reset-sim: PASS");
    end
    $finish;
  end

endmodule
