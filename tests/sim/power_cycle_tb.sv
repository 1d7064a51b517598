// Four-state power cycle of the engine on its layout netlists
`timescale 1ns/1ps

module power_cycle_tb;

  // Clocks: core 833 ps (rounded to the picosecond), fabric 2.0 ns, unrelated phases
  localparam real CORE_LOW_NS = 0.417;
  localparam real CORE_HIGH_NS = 0.416;
  localparam real FABRIC_HALF_NS = 1.0;
  localparam real FABRIC_PHASE_NS = 0.37;
  // Outputs are sampled this long before each rising edge, where the values that the edge takes are
  // settled; inputs change on falling edges
  localparam real SAMPLE_LEAD_NS = 0.05;

  // Regulator: rail up and power-good after a request; on a falling request, power-good falls first
  // and the rail leaves its range at least 10 ns later (the integration notes' rule)
  localparam real RAIL_RISE_NS = 20.0;
  localparam real GOOD_RISE_NS = 30.0;
  localparam real GOOD_FALL_NS = 4.0;
  localparam real RAIL_FALL_NS = 12.0;
  // The lanes stay unpowered this long before the second step starts
  localparam real OFF_HOLD_NS = 200.0;
  localparam int MIN_OFF_CLOCKS = 100;

  localparam real WATCHDOG_NS = 60000.0;
  // The run ends at this many errors, so that a broken design fails quickly
  localparam int ERROR_LIMIT = 20;
  localparam int POLL_LIMIT = 4000;

  // Register offsets and fields of the interface document
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_HIDDEN = 12'h008;
  localparam logic [11:0] REG_ROWS = 12'h00C;
  localparam logic [11:0] REG_ENGINE = 12'h010;
  localparam logic [11:0] REG_PWR_OFF_MIN = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_ERROR = 12'h020;
  localparam logic [11:0] REG_STEP_COUNT = 12'h02C;
  localparam logic [31:0] ENGINE_ID = 32'h4C4D_4801;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_POWER_UP = 32'h2;
  localparam logic [31:0] CMD_POWER_DOWN = 32'h4;
  localparam logic [31:0] ST_BUSY = 32'h01;
  localparam logic [31:0] ST_EMIT = 32'h02;
  localparam logic [31:0] ST_PHASE = 32'h1C;
  localparam logic [31:0] ST_POWER = 32'h60;
  localparam logic [31:0] ST_CORE_RESET = 32'h80;
  localparam logic [31:0] POWER_OFF = 32'h00;
  localparam logic [31:0] POWER_RISING = 32'h20;
  localparam logic [31:0] POWER_ON = 32'h40;
  localparam int PWR_OFF_MIN_CYCLES = 64;

  localparam int LANES = 8;
  localparam int RESULT_BEATS = 36;
  localparam int SCAN_PORTS = 37;
  localparam int LANE_SCAN_PORTS = 32;

  // Clamps of the power intent: one control for each lane and one for lane 7's merge output, and six
  // gates on each lane and 48 on the merge output
  localparam int CLAMP_CONTROLS = 9;
  localparam int CLAMP_GATES = 8 * 6 + 48;

  // Vectors of the two steps (slot 0 and slot 1)
  localparam int HS_MAX = 4 * 4096 / 32;
  localparam int W_MAX = 8192;

  // Pins
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic w_valid = 1'b0;
  wire w_ready;
  logic [511:0] w_data = '0;
  logic [15:0] w_scale = '0;
  logic hs_tvalid = 1'b0;
  wire hs_tready;
  logic [255:0] hs_tdata = '0;
  logic hs_tlast = 1'b0;
  wire res_tvalid;
  logic res_tready = 1'b1;
  wire [63:0] res_tdata;
  wire res_tlast;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire pwr_lane_req;
  logic pwr_lane_good = 1'b0;
  wire irq;
  wire [SCAN_PORTS-1:0] scan_out;

  // The interconnect: the bus is ready when no slave holds a data phase, and follows the engine's ready
  // while the engine holds one. It is reset with the fabric domain.
  logic engine_data_phase = 1'b0;
  wire ahb_hready = engine_data_phase ? ahb_hreadyout : 1'b1;

  // The switched rail, read by every lane shell
  logic vdd_lane = 1'b0;

  lmh_top dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_scale(w_scale),
    .hs_tvalid(hs_tvalid),
    .hs_tready(hs_tready),
    .hs_tdata(hs_tdata),
    .hs_tlast(hs_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .pwr_lane_req(pwr_lane_req),
    .pwr_lane_good(pwr_lane_good),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in({SCAN_PORTS{1'b0}}),
    .scan_out(scan_out)
  );

  // Reporting

  int errors = 0;
  int unknown_reports = 0;
  int rail_rises = 0;
  int rail_falls = 0;
  int scan_unknown_samples = 0;
  logic [SCAN_PORTS-1:0] scan_unknown_ports = '0;
  bit armed = 1'b0;
  int core_cycle = 0;
  bit clamp_watch = 1'b0;
  int clamp_samples = 0;
  int clamp_open_samples = 0;
  string clamp_scenario = "";

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
  endfunction

  initial begin
    wait (errors >= ERROR_LIMIT);
    conclude($sformatf("stopped at %0d errors", ERROR_LIMIT));
  end

  task automatic conclude(input string why);
    $display("power-cycle-sim: %0d core cycles, %0d unknown-output samples reported, lanes off %0d times",
             core_cycle, unknown_reports, rail_falls);
    $display("power-cycle-sim: clamps watched in %0d core-clock samples, %0d with a clamp open", clamp_samples,
             clamp_open_samples);
    $display("power-cycle-sim: scan_out had an unknown bit in %0d core-clock samples, on the ports %b (%s)",
             scan_unknown_samples, scan_unknown_ports,
             "the lanes' are checked only while the clamps hold them");
    if (errors != 0) begin
      $error("power-cycle-sim: FAIL, %0d errors (%s)", errors, why);
    end else begin
      $display("power-cycle-sim: PASS");
    end
    $finish;
  endtask

  // Progress in the log, for a run that stops short
  initial forever begin
    #200.0;
    $display("progress: %0.0f ns, core cycle %0d", $realtime, core_cycle);
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
    conclude("watchdog");
  end

  // Unknown outputs. Every functional top output is checked before every rising and at every falling edge
  // of its clock, from the first core edge after both resets are released (armed) to the end of the run.
  // The scan outputs show the last flop of each chain, which in functional mode may be a flop without
  // reset and so unknown; the lanes' 32 are checked wherever the clamps must hold them, from four core
  // cycles after pwr_lane_good falls (and from the resets) until it rises again, and must then read 0.

  bit clamps_closed = 1'b1;

  always @(posedge pwr_lane_good) clamps_closed = 1'b0;

  always @(negedge pwr_lane_good) begin
    repeat (4) @(posedge core_clk);
    if (!pwr_lane_good) clamps_closed = 1'b1;
  end

  // Clamps through the power-up scenarios. While clamp_watch is set every clamp control must be 1 and
  // every clamp gate 0 at each core-clock sample, whatever the rail does. The probe is written by the
  // run script from the power intent's names.

  clamp_probe #(.CONTROLS(CLAMP_CONTROLS), .GATES(CLAMP_GATES)) clamps ();

  function automatic void check_clamps();
    int controls_open;
    int gates_open;
    string first;
    clamp_samples++;
    if (clamps.controls === '1 && clamps.gates === '0) return;
    clamp_open_samples++;
    controls_open = 0;
    gates_open = 0;
    first = "";
    for (int i = 0; i < CLAMP_CONTROLS; i++) begin
      if (clamps.controls[i] !== 1'b1) begin
        if (controls_open++ == 0) first = $sformatf("%s is %b", clamps.control_names[i], clamps.controls[i]);
      end
    end
    for (int i = 0; i < CLAMP_GATES; i++) begin
      if (clamps.gates[i] !== 1'b0) begin
        if (controls_open == 0 && gates_open == 0) first = $sformatf("%s is %b", clamps.gate_names[i], clamps.gates[i]);
        gates_open++;
      end
    end
    fail($sformatf("clamp open in %s: %s (%0d of %0d controls not 1, %0d of %0d gates not 0, rail %s, pwr_lane_good %b)",
                   clamp_scenario, first, controls_open, CLAMP_CONTROLS, gates_open, CLAMP_GATES,
                   vdd_lane ? "on" : "off", pwr_lane_good));
  endfunction

  task automatic check_known(input string domain);
    if (!armed) return;
    if (domain == "core") begin
      if (clamp_watch) check_clamps();
      if ($isunknown({w_ready, hs_tready, res_tvalid, res_tdata, res_tlast})) begin
        unknown_reports++;
        fail($sformatf("unknown output: w_ready %b hs_tready %b res_tvalid %b res_tlast %b res_tdata %h (rail %s)",
                       w_ready, hs_tready, res_tvalid, res_tlast, res_tdata, vdd_lane ? "on" : "off"));
      end
      if (clamps_closed && $isunknown(scan_out[LANE_SCAN_PORTS-1:0])) begin
        unknown_reports++;
        fail($sformatf("unknown output: scan_out[%0d:0] %b while the clamps must hold the lanes (rail %s)",
                       LANE_SCAN_PORTS - 1, scan_out[LANE_SCAN_PORTS-1:0], vdd_lane ? "on" : "off"));
      end else if (clamps_closed && scan_out[LANE_SCAN_PORTS-1:0] !== '0) begin
        fail($sformatf("scan_out[%0d:0] %b, not 0, while the clamps must hold the lanes", LANE_SCAN_PORTS - 1,
                       scan_out[LANE_SCAN_PORTS-1:0]));
      end
      if ($isunknown(scan_out[SCAN_PORTS-1:LANE_SCAN_PORTS])) begin
        unknown_reports++;
        fail($sformatf("unknown output: the top's own scan_out[%0d:%0d] %b", SCAN_PORTS - 1, LANE_SCAN_PORTS,
                       scan_out[SCAN_PORTS-1:LANE_SCAN_PORTS]));
      end
      if ($isunknown(scan_out)) begin
        scan_unknown_samples++;
        for (int port = 0; port < SCAN_PORTS; port++) begin
          if ($isunknown(scan_out[port])) scan_unknown_ports[port] = 1'b1;
        end
      end
    end else begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, pwr_lane_req, irq})) begin
        unknown_reports++;
        fail($sformatf("unknown output: ahb_hreadyout %b ahb_hresp %b pwr_lane_req %b irq %b ahb_hrdata %h (rail %s)",
                       ahb_hreadyout, ahb_hresp, pwr_lane_req, irq, ahb_hrdata, vdd_lane ? "on" : "off"));
      end
    end
  endtask

  // The lanes' clock and reset as lane 0 takes them. The clock starts once the core has seen power-good.

  int lane_clock_edges = 0;
  int lane_clock_mark = 0;
  real lane_clock_first_ns = 0.0;
  int lane_reset_releases = 0;

  always @(posedge dut.u_lane0.clk) begin
    if (lane_clock_edges == lane_clock_mark) lane_clock_first_ns = $realtime;
    lane_clock_edges++;
  end

  always @(posedge dut.u_lane0.rst_n) lane_reset_releases++;

  // Clocks, with the samples before each rising edge

  event fabric_before_rise;
  int off_clocks = 0;

  initial begin
    forever begin
      #(CORE_LOW_NS - SAMPLE_LEAD_NS);
      check_known("core");
      core_sample();
      #(SAMPLE_LEAD_NS);
      core_clk = 1'b1;
      core_cycle++;
      if (!vdd_lane) off_clocks++;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
      check_known("core");
      core_drive();
    end
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      #(FABRIC_HALF_NS - SAMPLE_LEAD_NS);
      check_known("fabric");
      -> fabric_before_rise;
      #(SAMPLE_LEAD_NS);
      fabric_clk = 1'b1;
      #(FABRIC_HALF_NS);
      fabric_clk = 1'b0;
      check_known("fabric");
    end
  end

  // Regulator and rail. A request that falls before power-good has risen still ends with power-good low
  // and the rail off. The sequence can hold power-good back (good_held) and make the regulator lose the
  // rail while the request is high (lose_good), which lowers power-good at once.

  bit good_held = 1'b0;
  bit good_ready = 1'b0;
  bit lose_good = 1'b0;
  bit rail_lost = 1'b0;

  task automatic regulator_wait(input real limit_ns, input bit request);
    for (real waited = 0.0; waited < limit_ns && (pwr_lane_req === 1'b1) == request; waited += 0.1) #0.1;
  endtask

  initial begin
    forever begin
      wait (pwr_lane_req === 1'b1);
      regulator_wait(RAIL_RISE_NS, 1'b1);
      vdd_lane = 1'b1;
      rail_rises++;
      $display("rail on at %0.3f ns", $realtime);
      regulator_wait(GOOD_RISE_NS, 1'b1);
      good_ready = 1'b1;
      wait (!good_held || pwr_lane_req !== 1'b1);
      good_ready = 1'b0;
      if (pwr_lane_req === 1'b1) begin
        pwr_lane_good = 1'b1;
        $display("pwr_lane_good high at %0.3f ns", $realtime);
        wait (pwr_lane_req !== 1'b1 || lose_good);
      end
      if (!lose_good) #(GOOD_FALL_NS);
      if (lose_good) rail_lost = 1'b1;
      pwr_lane_good = 1'b0;
      $display("pwr_lane_good low at %0.3f ns%s", $realtime, lose_good ? ", rail lost" : "");
      #(RAIL_FALL_NS);
      vdd_lane = 1'b0;
      rail_falls++;
      $display("rail off at %0.3f ns", $realtime);
      lose_good = 1'b0;
      // After a loss the request is still high, and the next cycle starts only after it falls
      wait (pwr_lane_req !== 1'b1);
    end
  end

  // The engine's side of the handshake: the request rises only with power-good low and the lanes off for
  // the minimum off time, and falls with power-good still high, or after power-good has risen once the
  // regulator has lost the rail. The off time counts from the later of the two falls, which is the
  // request's when the rail was lost.
  int good_fell_cycle = -1000000;
  int request_fell_cycle = -1000000;
  real request_fell_ns = 0.0;
  int off_cycles = 0;
  bit request_seen = 1'b0;
  bit good_answered = 1'b0;

  always @(negedge pwr_lane_good) good_fell_cycle = core_cycle;

  always @(posedge pwr_lane_good) if (request_seen) good_answered = 1'b1;

  function automatic int off_since();
    return good_fell_cycle > request_fell_cycle ? good_fell_cycle : request_fell_cycle;
  endfunction

  always @(pwr_lane_req) begin
    if (armed && pwr_lane_req === 1'b1 && !request_seen) begin
      request_seen = 1'b1;
      good_answered = 1'b0;
      rail_lost = 1'b0;
      off_cycles = core_cycle - off_since();
      if (pwr_lane_good !== 1'b0) fail("pwr_lane_req rose while pwr_lane_good was high");
      if (off_cycles < PWR_OFF_MIN_CYCLES) begin
        fail($sformatf("pwr_lane_req rose %0d core cycles after pwr_lane_good and pwr_lane_req had fallen, %s %0d",
                       off_cycles, "PWR_OFF_MIN is", PWR_OFF_MIN_CYCLES));
      end
    end else if (armed && pwr_lane_req === 1'b0 && request_seen) begin
      request_seen = 1'b0;
      request_fell_cycle = core_cycle;
      request_fell_ns = $realtime;
      if (!good_answered) fail("pwr_lane_req fell before pwr_lane_good rose");
      else if (!rail_lost && pwr_lane_good !== 1'b1) fail("pwr_lane_req fell after pwr_lane_good fell, with the rail not lost");
    end
  end

  // Lane shells report the state they leave when the rail falls and when it returns

  int corrupted_lanes[2];
  int lane_flops = 0;
  int lane_words = 0;

  function automatic void lane_corrupted(input string lane, input bit rail, input int flops, input int known_flops,
                                         input int words, input int known_words);
    $display("%s: rail %s, %0d of %0d flops and %0d of %0d SRAM words known after the corruption", lane,
             rail ? "returns" : "drops", known_flops, flops, known_words, words);
    if (flops == 0 || words == 0) fail({lane, ": no flop or SRAM word found to corrupt"});
    if (known_flops != 0 || known_words != 0) fail({lane, ": state left known by the corruption"});
    // A rail that settles at 0 at the start is no power cycle
    if (armed) corrupted_lanes[rail]++;
    lane_flops = flops;
    lane_words = words;
  endfunction

  // Case vectors

  string case_name[2];
  int case_hidden[2];
  int case_rows[2];
  int case_engine[2];
  int case_generated[2];
  logic [31:0] case_seed[2];
  int case_hs_beats[2];
  int case_w_beats[2];
  logic [31:0] cfg_mem[0:7];
  logic [255:0] hs_mem[0:2*HS_MAX-1];
  logic [527:0] w_mem[0:2*W_MAX-1];
  logic [63:0] res_mem[0:2*RESULT_BEATS-1];
  logic [63:0] res_check[0:RESULT_BEATS];

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // A vector file must hold exactly the expected number of lines: the entry for its last line must be
  // overwritten and the one after it not.
  task automatic load_case(input int slot, input string base);
    case_name[slot] = base;
    foreach (cfg_mem[i]) cfg_mem[i] = 32'hDEAD_BEEF;
    if (!readable({base, ".cfg"}) || !readable({base, ".hs"}) || !readable({base, ".res"})) begin
      fail({"missing vectors ", base, ".cfg, .hs or .res"});
      conclude("vectors");
    end
    $readmemh({base, ".cfg"}, cfg_mem);
    if (cfg_mem[6] === 32'hDEAD_BEEF || cfg_mem[7] !== 32'hDEAD_BEEF) begin
      fail({base, ".cfg does not hold seven lines"});
      conclude("vectors");
    end
    case_hidden[slot] = int'(cfg_mem[0]);
    case_rows[slot] = int'(cfg_mem[1]);
    case_engine[slot] = int'(cfg_mem[2]);
    case_generated[slot] = int'(cfg_mem[3]);
    case_seed[slot] = cfg_mem[4];
    case_hs_beats[slot] = int'(cfg_mem[5]);
    case_w_beats[slot] = int'(cfg_mem[6]);
    if (case_hidden[slot] < 256 || case_hidden[slot] > 4096 || case_hidden[slot] % 32 != 0
        || case_rows[slot] < 1 || case_rows[slot] > 1024
        || case_hs_beats[slot] != 4 * case_hidden[slot] / 32
        || case_w_beats[slot] != case_rows[slot] * case_hidden[slot] / 8
        || (case_generated[slot] == 0 && case_w_beats[slot] > W_MAX)) begin
      fail($sformatf("%s: H %0d, %0d rows, %0d hidden-state and %0d weight beats: not a complete step this bench runs",
                     base, case_hidden[slot], case_rows[slot], case_hs_beats[slot], case_w_beats[slot]));
      conclude("vectors");
    end

    hs_mem[slot * HS_MAX + case_hs_beats[slot] - 1] = {8{32'hDEAD_BEEF}};
    if (case_hs_beats[slot] < HS_MAX) hs_mem[slot * HS_MAX + case_hs_beats[slot]] = {8{32'hDEAD_BEEF}};
    $readmemh({base, ".hs"}, hs_mem, slot * HS_MAX);
    if (hs_mem[slot * HS_MAX + case_hs_beats[slot] - 1] === {8{32'hDEAD_BEEF}}
        || (case_hs_beats[slot] < HS_MAX && hs_mem[slot * HS_MAX + case_hs_beats[slot]] !== {8{32'hDEAD_BEEF}})) begin
      fail($sformatf("%s.hs does not hold %0d beats", base, case_hs_beats[slot]));
      conclude("vectors");
    end

    if (case_generated[slot] == 0) begin
      if (!readable({base, ".w"})) begin
        fail({"missing vectors ", base, ".w"});
        conclude("vectors");
      end
      w_mem[slot * W_MAX + case_w_beats[slot] - 1] = {33{16'hDEAD}};
      if (case_w_beats[slot] < W_MAX) w_mem[slot * W_MAX + case_w_beats[slot]] = {33{16'hDEAD}};
      $readmemh({base, ".w"}, w_mem, slot * W_MAX);
      if (w_mem[slot * W_MAX + case_w_beats[slot] - 1] === {33{16'hDEAD}}
          || (case_w_beats[slot] < W_MAX && w_mem[slot * W_MAX + case_w_beats[slot]] !== {33{16'hDEAD}})) begin
        fail($sformatf("%s.w does not hold %0d beats", base, case_w_beats[slot]));
        conclude("vectors");
      end
    end

    foreach (res_check[i]) res_check[i] = {4{16'hDEAD}};
    $readmemh({base, ".res"}, res_check);
    if (res_check[RESULT_BEATS - 1] === {4{16'hDEAD}} || res_check[RESULT_BEATS] !== {4{16'hDEAD}}) begin
      fail({base, ".res does not hold 36 beats"});
      conclude("vectors");
    end
    for (int i = 0; i < RESULT_BEATS; i++) res_mem[slot * RESULT_BEATS + i] = res_check[i];
    $display("case %s: H %0d, %0d rows a lane, engine %0d, %0d hidden-state and %0d weight beats%s", base,
             case_hidden[slot], case_rows[slot], case_engine[slot], case_hs_beats[slot], case_w_beats[slot],
             case_generated[slot] != 0 ? " (generated)" : "");
  endtask

  // Stream sources and the result sink. A step's beats are offered from when it is queued; the engine
  // takes them only once the step opens its ports. Decisions are made on the samples before a rising
  // edge, and the pins change on the falling edge after it.

  int hs_slot = -1;
  int hs_position = 0;
  int w_slot = -1;
  int w_position = 0;
  logic [31:0] w_state = '0;
  logic [527:0] w_beat = '0;
  bit w_beat_ready = 1'b0;
  int res_slot[$];
  int res_beat = 0;
  int res_mismatches = 0;
  int res_packets = 0;
  int res_unexpected = 0;

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // The weight beat at w_position of the current step, as {w_scale, w_data}
  function automatic logic [527:0] weight_beat();
    logic [511:0] data;
    if (case_generated[w_slot] == 0) return w_mem[w_slot * W_MAX + w_position];
    if (w_position == 0) w_state = case_seed[w_slot];
    for (int word = 0; word < 16; word++) begin
      w_state = xorshift32(w_state);
      data[32 * word +: 32] = w_state & 32'hBFBF_BFBF;
    end
    w_state = xorshift32(w_state);
    return {16'((w_state & 32'h0000_0F0F) + 32'h0000_7878), data};
  endfunction

  function automatic void core_sample();
    if (!core_rst_n) return;
    if (hs_tvalid && hs_tready === 1'b1) begin
      hs_position++;
      if (hs_position == case_hs_beats[hs_slot]) hs_slot = -1;
    end
    if (w_valid && w_ready === 1'b1) begin
      w_position++;
      w_beat_ready = 1'b0;
      if (w_position == case_w_beats[w_slot]) w_slot = -1;
    end
    if (res_tvalid === 1'b1 && res_tready) begin
      if (res_slot.size() == 0) begin
        res_unexpected++;
        fail($sformatf("result beat %016h with no step expecting one", res_tdata));
      end else begin
        logic [63:0] expected;
        expected = res_mem[res_slot[0] * RESULT_BEATS + res_beat];
        if (res_tdata !== expected || res_tlast !== (res_beat == RESULT_BEATS - 1)) begin
          res_mismatches++;
          if (res_mismatches <= 8) begin
            fail($sformatf("%s: result beat %0d is %016h with res_tlast %b, the model gives %016h%s",
                           case_name[res_slot[0]], res_beat, res_tdata, res_tlast, expected,
                           res_beat == RESULT_BEATS - 1 ? " with res_tlast" : ""));
          end
        end
        res_beat++;
        if (res_beat == RESULT_BEATS) begin
          if (res_mismatches == 0) begin
            $display("STEP %s: all 36 result beats match the model", case_name[res_slot[0]]);
          end else begin
            fail($sformatf("%s: %0d of 36 result beats differ from the model", case_name[res_slot[0]],
                           res_mismatches));
          end
          void'(res_slot.pop_front());
          res_beat = 0;
          res_mismatches = 0;
          res_packets++;
        end
      end
    end
  endfunction

  function automatic void core_drive();
    if (hs_slot >= 0) begin
      hs_tvalid = 1'b1;
      hs_tdata = hs_mem[hs_slot * HS_MAX + hs_position];
      hs_tlast = (hs_position == case_hs_beats[hs_slot] - 1);
    end else begin
      hs_tvalid = 1'b0;
      hs_tdata = '0;
      hs_tlast = 1'b0;
    end
    if (w_slot >= 0) begin
      if (!w_beat_ready) begin
        w_beat = weight_beat();
        w_beat_ready = 1'b1;
      end
      w_valid = 1'b1;
      {w_scale, w_data} = w_beat;
    end else begin
      w_valid = 1'b0;
      w_data = '0;
      w_scale = '0;
    end
  endfunction

  // AHB-Lite master: one transfer at a time, address and data driven on falling edges, the response taken
  // from the sample before the rising edge that completes the data phase

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waited;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    waited = 0;
    do begin
      @(fabric_before_rise);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < POLL_LIMIT);
    @(negedge fabric_clk);
    engine_data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    do begin
      @(fabric_before_rise);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < POLL_LIMIT);
    if (waited >= POLL_LIMIT) begin
      fail($sformatf("AHB transfer to offset %03h never completed", address));
      conclude("bus");
    end
    rdata = ahb_hrdata;
    error = (ahb_hresp === 1'b1);
    @(negedge fabric_clk);
    engine_data_phase = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("write of %08h to offset %03h answered ERROR", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("read of offset %03h answered ERROR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: offset %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status & mask) !== value && polls < POLL_LIMIT);
    if ((status & mask) !== value) begin
      fail($sformatf("%s: STATUS %08h after %0d reads", what, status, polls));
      conclude(what);
    end
  endtask

  // A step: configuration, its beats on offer, START, and the 36 result beats compared with the model

  task automatic configure_step(input int slot);
    reg_write(REG_HIDDEN, 32'(case_hidden[slot]));
    reg_write(REG_ROWS, 32'(case_rows[slot]));
    reg_write(REG_ENGINE, 32'(case_engine[slot]));
  endtask

  task automatic start_step(input int slot, output int target);
    hs_position = 0;
    w_position = 0;
    w_beat_ready = 1'b0;
    hs_slot = slot;
    w_slot = slot;
    res_slot.push_back(slot);
    target = res_packets + 1;
    reg_write(REG_CTRL, CMD_START);
    $display("%s: started at %0.3f ns", case_name[slot], $realtime);
  endtask

  task automatic finish_step(input int slot, input int target);
    int waited;
    waited = 0;
    while (res_packets < target && waited < 20000 + 4 * case_w_beats[slot]) begin
      @(posedge core_clk);
      waited++;
    end
    if (res_packets < target) begin
      fail($sformatf("%s: %0d of 36 result beats within %0d core cycles, %0d of %0d hidden-state and %0d of %0d %s",
                     case_name[slot], res_beat, waited, hs_position, case_hs_beats[slot], w_position,
                     case_w_beats[slot], "weight beats taken"));
      conclude("step");
    end
    wait_status(ST_BUSY | ST_EMIT | ST_PHASE, 32'h0, {case_name[slot], " back to idle"});
    if (hs_slot >= 0 || w_slot >= 0) fail({case_name[slot], ": the step did not take all its beats"});
  endtask

  task automatic run_step(input int slot);
    int target;
    configure_step(slot);
    start_step(slot, target);
    finish_step(slot, target);
  endtask

  // Power-ups cut short, each from the lanes off. The clamps are watched from POWER_UP until power-good
  // rises for the next step. That step's START is written while the lanes power down, so the request
  // rises again just as the off time has run.

  localparam int SCENARIOS = 3;
  // Lane clock cycles from its start to the loss of scenario 3, well inside the reset hold
  localparam int LOSS_LANE_CYCLES = 4;
  // Core cycles that scenario 1 waits with POWER_DOWN in the core before power-good rises
  localparam int GOOD_DELAY_CYCLES = 40;
  // At least this many clamp samples in each scenario
  localparam int MIN_CLAMP_SAMPLES = 100;
  // A START written during the power-down completes this many core cycles before the off time has run,
  // so that it reaches the core while the lanes still count off
  localparam int CROSSING_MARGIN = 16;

  int scenarios_run = 0;
  int expected_falls = 0;
  int expected_rises = 0;

  typedef enum {RAIL, REQUEST, GOOD} level_name;

  function automatic logic level(input level_name which);
    case (which)
      RAIL: return vdd_lane;
      REQUEST: return pwr_lane_req;
      default: return pwr_lane_good;
    endcase
  endfunction

  task automatic wait_good_ready(input string what);
    for (int waited = 0; waited < POLL_LIMIT && !good_ready; waited++) @(posedge core_clk);
    if (!good_ready) begin
      fail($sformatf("%s: the regulator did not reach power-good within %0d core cycles", what, POLL_LIMIT));
      conclude(what);
    end
  endtask

  task automatic wait_level(input string what, input level_name which, input logic value);
    int waited;
    waited = 0;
    while (level(which) !== value && waited < POLL_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (level(which) !== value) begin
      fail($sformatf("%s: not within %0d core cycles", what, POLL_LIMIT));
      conclude(what);
    end
  endtask

  task automatic power_up_scenario(input int scenario);
    string name;
    int samples_before;
    int open_before;
    int edges_before;
    int edges;
    int releases_before;
    int falls_before;
    int polls;
    int queued;
    int target;
    logic [31:0] status;

    case (scenario)
      1: name = "scenario 1 (POWER_DOWN before pwr_lane_good rises)";
      2: name = "scenario 2 (POWER_DOWN after pwr_lane_good rose, before the lanes are on)";
      default: name = "scenario 3 (pwr_lane_good falls during power-up)";
    endcase

    // Lanes off after the step before
    if (vdd_lane) expected_falls++;
    reg_write(REG_CTRL, CMD_POWER_DOWN);
    wait_status(ST_POWER, POWER_OFF, {name, ": lanes off before the power-up"});
    wait_level({name, ": rail off before the power-up"}, RAIL, 1'b0);
    configure_step(1);

    $display("%s: POWER_UP at %0.3f ns", name, $realtime);
    clamp_scenario = name;
    samples_before = clamp_samples;
    open_before = clamp_open_samples;
    edges_before = lane_clock_edges;
    lane_clock_mark = lane_clock_edges;
    releases_before = lane_reset_releases;
    falls_before = rail_falls;
    clamp_watch = 1'b1;
    good_held = (scenario != 3);
    reg_write(REG_CTRL, CMD_POWER_UP);
    wait_status(ST_POWER, POWER_RISING, {name, ": lanes powering up"});
    wait_level({name, ": rail on"}, RAIL, 1'b1);

    case (scenario)
      1: begin
        wait_good_ready(name);
        // A PWR_OFF_MIN write completes only once the CTRL write before it has crossed to the core
        reg_write(REG_CTRL, CMD_POWER_DOWN);
        reg_write(REG_PWR_OFF_MIN, 32'(PWR_OFF_MIN_CYCLES));
        if (pwr_lane_good !== 1'b0 || pwr_lane_req !== 1'b1) begin
          fail($sformatf("%s: POWER_DOWN crossed with pwr_lane_req %b and pwr_lane_good %b, not 1 and 0", name,
                         pwr_lane_req, pwr_lane_good));
        end
        repeat (GOOD_DELAY_CYCLES) @(posedge core_clk);
        good_held = 1'b0;
      end
      2: begin
        wait_good_ready(name);
        good_held = 1'b0;
        reg_write(REG_CTRL, CMD_POWER_DOWN);
      end
      default: begin
        for (int waited = 0; waited < POLL_LIMIT && lane_clock_edges - edges_before < LOSS_LANE_CYCLES; waited++) begin
          @(posedge core_clk);
        end
        if (lane_clock_edges - edges_before < LOSS_LANE_CYCLES || dut.u_lane0.rst_n !== 1'b0) begin
          fail($sformatf("%s: %0d lane clock cycles with the lanes' reset %b, not %0d with it held", name,
                         lane_clock_edges - edges_before, dut.u_lane0.rst_n, LOSS_LANE_CYCLES));
          conclude(name);
        end
        lose_good = 1'b1;
      end
    endcase

    // The lanes power down and never count as on
    polls = 0;
    while (pwr_lane_req === 1'b1 && polls < POLL_LIMIT) begin
      reg_read(REG_STATUS, status);
      if ((status & ST_POWER) === POWER_ON) fail({name, ": STATUS.POWER reads on"});
      polls++;
    end
    edges = lane_clock_edges - edges_before;
    wait_level({name, ": pwr_lane_req falls"}, REQUEST, 1'b0);
    wait_level({name, ": pwr_lane_good low"}, GOOD, 1'b0);
    if (edges == 0) begin
      $display("%s: pwr_lane_req low at %0.3f ns, the lanes' clock did not run", name, request_fell_ns);
    end else begin
      $display("%s: pwr_lane_req low at %0.3f ns, the lanes' clock ran %0d cycles from %0.3f ns and their %s %0d times",
               name, request_fell_ns, edges, lane_clock_first_ns, "reset was released", lane_reset_releases - releases_before);
    end
    if (scenario == 1 && edges != 0) begin
      fail($sformatf("%s: the lanes' clock ran %0d cycles after the power-up was stopped", name, edges));
    end
    if (scenario != 1 && edges == 0) begin
      fail({name, ": the lanes' clock never started, so the engine had not seen pwr_lane_good"});
    end

    // The next step's START waits in the core for the full off time
    start_step(1, target);
    queued = core_cycle - off_since();
    if (queued > PWR_OFF_MIN_CYCLES - CROSSING_MARGIN) begin
      fail($sformatf("%s: START written %0d core cycles into the off time, too late to be held by the power-down",
                     name, queued));
    end
    wait_level({name, ": pwr_lane_req rises for the next step"}, REQUEST, 1'b1);
    if (vdd_lane || rail_falls != falls_before + 1) begin
      fail($sformatf("%s: the rail fell %0d times and is %s as the request rises", name, rail_falls - falls_before,
                     vdd_lane ? "on" : "off"));
    end
    $display("%s: lanes off for %0d core cycles after pwr_lane_req and pwr_lane_good fell", name, off_cycles);
    wait_level({name, ": pwr_lane_good rises for the next step"}, GOOD, 1'b1);
    clamp_watch = 1'b0;
    if (clamp_samples - samples_before < MIN_CLAMP_SAMPLES) begin
      fail($sformatf("%s: the clamps were sampled %0d times only", name, clamp_samples - samples_before));
    end
    $display("%s: %0d core-clock samples of the clamps, %0d with a clamp open", name, clamp_samples - samples_before,
             clamp_open_samples - open_before);

    finish_step(1, target);
    reg_expect(REG_ERROR, 32'h0, {name, ": no error bit"});
    expected_falls++;
    expected_rises += 2;
    scenarios_run++;
  endtask

  // The sequence

  string first_case = "tests/cases/basic/step0";
  string second_case = "tests/cases/one_row/step0";
  bit scenarios_only = 1'b0;

  initial begin
    void'($value$plusargs("first=%s", first_case));
    void'($value$plusargs("second=%s", second_case));
    scenarios_only = $test$plusargs("scenarios_only");
    load_case(0, first_case);
    load_case(1, second_case);
    if (case_hidden[1] != 256) begin
      fail($sformatf("%s: the step after the power cycle must be at H = 256, the case has %0d", second_case,
                     case_hidden[1]));
      conclude("vectors");
    end

    // Both resets for 24 fabric cycles with both clocks running, the fabric reset released first
    repeat (24) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    armed = 1'b1;
    $display("resets released; outputs checked from %0.3f ns on", $realtime);
    wait_status(ST_CORE_RESET, 32'h0, "core leaves reset");
    reg_expect(REG_ID, ENGINE_ID, "ID");
    reg_expect(REG_PWR_OFF_MIN, 32'(PWR_OFF_MIN_CYCLES), "PWR_OFF_MIN");
    if (vdd_lane || pwr_lane_req !== 1'b0) fail("the lanes are not off after the resets");

    // The power cycle between two steps, left out for the broken copies that need the scenarios alone
    if (!scenarios_only) begin
      // First step, which powers the lanes up
      run_step(0);
      reg_expect(REG_STATUS, POWER_ON, "lanes on and idle after the first step");

      // Power-down by command; the lanes stay off and corrupted for a while
      reg_write(REG_CTRL, CMD_POWER_DOWN);
      wait_status(ST_POWER, POWER_OFF, "lanes off after POWER_DOWN");
      for (int i = 0; i < POLL_LIMIT && vdd_lane; i++) @(posedge core_clk);
      if (vdd_lane) begin
        fail("the rail never went off after POWER_DOWN");
        conclude("power-down");
      end
      off_clocks = 0;
      #(OFF_HOLD_NS);
      if (vdd_lane || off_clocks < MIN_OFF_CLOCKS) begin
        fail($sformatf("the lanes were off for %0d core clocks only", off_clocks));
      end
      $display("lanes unpowered for %0d core clocks before the second step", off_clocks);

      // Second step at H = 256, which powers the lanes up again from unknown state
      run_step(1);
      reg_expect(REG_ERROR, 32'h0, "no error bit after both steps");
      reg_expect(REG_STEP_COUNT, 32'd2, "two steps completed");
      repeat (20) @(posedge core_clk);

      if (rail_falls != 1 || rail_rises != 2) begin
        fail($sformatf("the rail fell %0d and rose %0d times, one fall and two rises expected", rail_falls, rail_rises));
      end
      if (corrupted_lanes[0] != LANES * rail_falls || corrupted_lanes[1] != LANES * rail_rises) begin
        fail($sformatf("lane corruption reported %0d times at rail falls and %0d at rail rises, %0d lanes each",
                       corrupted_lanes[0], corrupted_lanes[1], LANES));
      end
    end

    // Power-ups cut short, each with a step after it
    expected_falls = rail_falls;
    expected_rises = rail_rises;
    for (int scenario = 1; scenario <= SCENARIOS; scenario++) power_up_scenario(scenario);
    reg_expect(REG_STEP_COUNT, 32'(scenarios_only ? SCENARIOS : 2 + SCENARIOS), "every step completed");
    repeat (20) @(posedge core_clk);
    if (scenarios_run != SCENARIOS || rail_falls != expected_falls || rail_rises != expected_rises) begin
      fail($sformatf("%0d of %0d scenarios ran, and the rail fell %0d and rose %0d times, %0d and %0d expected",
                     scenarios_run, SCENARIOS, rail_falls, rail_rises, expected_falls, expected_rises));
    end
    if (corrupted_lanes[0] != LANES * rail_falls || corrupted_lanes[1] != LANES * rail_rises) begin
      fail($sformatf("lane corruption reported %0d times at rail falls and %0d at rail rises, %0d lanes each",
                     corrupted_lanes[0], corrupted_lanes[1], LANES));
    end

    if (res_unexpected != 0 || res_slot.size() != 0) fail("result packets missing or unexpected");
    $display("power-cycle-sim: %0d flops and %0d SRAM words a lane corrupted at each rail change", lane_flops,
             lane_words);
    conclude("end of the sequence");
  end

endmodule
