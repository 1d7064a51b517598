// Scan shift of a layout netlist, with the top's regulator request and lane clamps watched in scan mode
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int EXTRA_BITS = 200;
  localparam int CYCLES = MAX_LENGTH + EXTRA_BITS;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

  // Both clocks at the shift rate, in phase
  always #5 clk = !clk;

`ifdef SCAN_TOP
  logic rst_n = 1'b0;
  logic pwr_lane_good = 1'b0;
  wire  pwr_lane_req;

  lmh_top dut (
    .core_clk(clk),
    .fabric_clk(clk),
    .core_rst_n(rst_n),
    .fabric_rst_n(rst_n),
    .w_valid(1'b0),
    .w_ready(),
    .w_data(512'd0),
    .w_scale(16'd0),
    .hs_tvalid(1'b0),
    .hs_tready(),
    .hs_tdata(256'd0),
    .hs_tlast(1'b0),
    .res_tvalid(),
    .res_tready(1'b1),
    .res_tdata(),
    .res_tlast(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .pwr_lane_req(pwr_lane_req),
    .pwr_lane_good(pwr_lane_good),
    .irq(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  lmh_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .ctl_start(1'b0),
    .ctl_hidden(13'd0),
    .ctl_rows(11'd0),
    .ctl_lane(3'd0),
    .wt_valid(1'b0),
    .wt_data(64'd0),
    .wt_scale(8'd0),
    .wt_scale_valid(1'b0),
    .hs_in_valid(1'b0),
    .hs_in_head(2'd0),
    .hs_in_addr(8'd0),
    .hs_in_data(128'd0),
    .hs_out_valid(),
    .hs_out_head(),
    .hs_out_addr(),
    .hs_out_data(),
    .mg_in_valid(1'b0),
    .mg_in_first(1'b0),
    .mg_in_data(46'd0),
    .mg_out_valid(),
    .mg_out_first(),
    .mg_out_data(),
    .sts_final(),
    .sts_nonfinite(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // Shift with a random pattern. The bit driven before edge j leaves the
  // chain before edge j + LENGTH, inverted when the chain has an odd number
  // of inversions.
  bit history [CHAINS][CYCLES];
  int mismatches [CHAINS];

  task automatic shift(string phase, bit [CHAINS-1:0] checked);
    scan_en = 1'b1;
    mismatches = '{default: 0};
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (checked[chain] && cycle >= LENGTH[chain]) begin
          logic expected;
          expected = history[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          if (scan_out[PORT[chain]] !== expected) begin
            if (mismatches[chain] == 0) begin
              fail($sformatf("%s: chain %0d gave %b at shift %0d, expected %b", phase, PORT[chain],
                             scan_out[PORT[chain]], cycle, expected));
            end
            mismatches[chain]++;
          end
        end
        history[chain][cycle] = $urandom_range(1);
        scan_in[PORT[chain]] = history[chain][cycle];
      end
    end
    @(negedge clk);
    scan_en = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain]) begin
        $display("%s: chain %0d, %0d flops%s, %0d bits compared, %0d wrong", phase, PORT[chain], LENGTH[chain],
                 INVERT[chain] ? ", inverting" : "", CYCLES - LENGTH[chain], mismatches[chain]);
      end
    end
  endtask

`ifdef SCAN_TOP
  // Regulator request held high in scan mode
  bit request_held = 1'b0;
  int request_samples = 0;

  always @(posedge clk or negedge clk or pwr_lane_req) begin
    if (request_held) begin
      request_samples++;
      if (pwr_lane_req !== 1'b1) fail($sformatf("pwr_lane_req is %b in scan mode", pwr_lane_req));
    end
  end

  // Lane chains at the top's pins while the clamps must be closed
  bit clamped = 1'b0;
  int clamp_samples = 0;

  always #0.5 begin
    if (clamped) begin
      clamp_samples++;
      if (scan_out[4*LANES-1:0] !== '0) fail($sformatf("clamped lane scan outputs read %h", scan_out[4*LANES-1:0]));
    end
  end

  bit [CHAINS-1:0] top_chains;
  bit [CHAINS-1:0] all_chains;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      top_chains[chain] = PORT[chain] >= 4 * LANES;
      all_chains[chain] = 1'b1;
    end

    // Functional reset, lanes unpowered
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    clamped = 1'b1;

    // Scan mode with the lanes still unpowered: the request rises, the clamps stay closed
    @(negedge clk);
    scan_mode = 1'b1;
    @(negedge clk);
    request_held = 1'b1;
    repeat (10) @(posedge clk);
    shift("unpowered", top_chains);

    // Power-good, then the whole shift
    pwr_lane_good = 1'b1;
    clamped = 1'b0;
    repeat (10) @(posedge clk);
    shift("powered", LANE_CHAINS_CHECKED ? all_chains : top_chains);

    // Leaving scan mode: resets first, then scan_mode falls with them held
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    request_held = 1'b0;
    scan_mode = 1'b0;
    @(negedge clk);
    clamped = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (pwr_lane_req !== 1'b0) fail($sformatf("pwr_lane_req is %b after scan mode", pwr_lane_req));
    repeat (10) @(posedge clk);

    $display("scan-sim: pwr_lane_req sampled %0d times in scan mode, clamps %0d times", request_samples,
             clamp_samples);
    if (request_samples == 0 || clamp_samples == 0) fail("nothing was sampled");
    conclude();
  end
`else
  initial begin
    scan_mode = 1'b1;
    repeat (5) @(posedge clk);
    shift("lane", '1);
    conclude();
  end
`endif

  task automatic conclude();
    if (errors != 0) begin
      $error("scan-sim: FAIL, %0d errors", errors);
    end else begin
      $display("scan-sim: PASS");
    end
    $finish;
  endtask

endmodule
