// Engine top testbench against the model's vectors, with resets, power states and the register map
module lmh_top_tb;
  import lmh_pkg::*;

  localparam int SCAN_CHAINS = 37;
  localparam int SLOTS = 4;
  localparam int HS_STRIDE = 4 * MAX_HIDDEN / 32 + 8;
  localparam int W_STRIDE = 8193;
  localparam int RES_STRIDE = RESULT_BEATS + 1;
  localparam int CFG_STRIDE = 8;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam real REGULATOR_TICK_NS = 7.13;
  localparam int REGULATOR_RISE_TICKS = 42;
  localparam int REGULATOR_FALL_TICKS = 28;
  localparam real WATCHDOG_NS = 2.0e6;
  localparam int WEIGHT_SPACING = 8 / LANE_WEIGHTS;

  // Power-good dips. The first result beat follows the last weight beat by at most the two spine
  // registers, the drain to final (under 100), the merge (72) and the start of emit (under 60). A dip
  // can only bring a step's end forward, so the step ends by the clean step's last result beat, and
  // STATUS shows it within 4 core cycles to the clamps, 16 fabric cycles of STATUS age and one read of
  // about 10 fabric cycles.
  localparam int GOOD_DIP_LEAD = 4;
  localparam int GOOD_DIP_TRAIL = 4;
  localparam int FIRST_RESULT_REACH = 2 + 100 + 72 + 60;
  localparam int STATUS_LAG_CYCLES = 4 + 39 + 25;

  // AHB transfer sizes
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // CTRL commands
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_POWER_UP = 32'h2;
  localparam logic [31:0] CMD_POWER_DOWN = 32'h4;

  // ERROR bits
  localparam logic [31:0] ERR_HS_TLAST = 32'h01;
  localparam logic [31:0] ERR_POWER_LOSS = 32'h02;
  localparam logic [31:0] ERR_CONFIG = 32'h04;
  localparam logic [31:0] ERR_BUSY = 32'h08;
  localparam logic [31:0] ERR_COMMAND = 32'h10;
  localparam logic [31:0] ERR_NONFINITE = 32'h20;
  localparam logic [31:0] ERR_ALL = 32'h3F;

  // STATUS fields
  localparam logic [31:0] ST_BUSY = 32'h01;
  localparam logic [31:0] ST_EMIT = 32'h02;
  localparam logic [31:0] ST_PHASE = 32'h1C;
  localparam logic [31:0] ST_POWER = 32'h60;
  localparam logic [31:0] ST_CORE_RESET = 32'h80;
  localparam int STEP_IDLE = 0;
  localparam int STEP_POWER_WAIT = 1;
  localparam int STEP_LOAD = 2;
  localparam int STEP_COMPUTE = 3;
  localparam int STEP_MERGE = 4;
  localparam int STEP_DISCARD = 5;
  localparam int STEP_EMIT = 6;
  localparam int LANES_OFF = 0;
  localparam int LANES_RISING = 1;
  localparam int LANES_ON = 2;
  localparam int LANES_FALLING = 3;

  // Hidden-state packet shapes
  localparam int SHAPE_NORMAL = 0;
  localparam int SHAPE_EARLY_LAST = 1;
  localparam int SHAPE_LATE_LAST = 2;
  localparam int LATE_EXTRA_BEATS = 3;

  function automatic logic [31:0] phase_bits(input int phase);
    return 32'(phase) << 2;
  endfunction

  function automatic logic [31:0] power_bits(input int power);
    return 32'(power) << 5;
  endfunction

  // Clocks and resets

  real core_period_ns = 0.833;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  int core_cycle = 0;
  int fabric_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // Engine under test

  wire w_valid;
  logic w_ready;
  logic [511:0] w_data = '0;
  logic [15:0] w_scale = '0;
  wire hs_tvalid;
  logic hs_tready;
  logic [255:0] hs_tdata = '0;
  logic hs_tlast = 1'b0;
  logic res_tvalid;
  wire res_tready;
  logic [63:0] res_tdata;
  logic res_tlast;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic pwr_lane_req;
  wire pwr_lane_good;
  logic irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .pwr_lane_req(pwr_lane_req),
    .pwr_lane_good(pwr_lane_good),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reporting

  int errors = 0;
  string test_name = "workload";
  bit checks_armed = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL core cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("CHECK %s", message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // Case vectors

  logic [31:0] cfg_mem[0:SLOTS*CFG_STRIDE-1];
  logic [255:0] hs_mem[0:SLOTS*HS_STRIDE-1];
  logic [527:0] w_mem[0:SLOTS*W_STRIDE-1];
  logic [63:0] res_mem[0:SLOTS*RES_STRIDE-1];

  string case_label[SLOTS];
  int case_hidden[SLOTS];
  int case_rows[SLOTS];
  int case_engine[SLOTS];
  int case_generated[SLOTS];
  logic [31:0] case_seed[SLOTS];
  int case_hs_beats[SLOTS];
  int case_w_beats[SLOTS];
  bit case_has_results[SLOTS];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit case_step_exists(input string name, input int step);
    return file_exists($sformatf("tests/cases/%s/step%0d.cfg", name, step));
  endfunction

  // Hidden-state source, reset with the core domain

  typedef struct {
    int slot;
    int beats;
    int last_at;
    bit loads;
  } hs_packet_t;

  hs_packet_t hs_queue[$];
  int hs_position = 0;
  int hs_accepted = 0;
  int hs_committed = 0;
  int hs_budget = -1;
  bit hs_gaps = 1'b0;
  bit hs_offer = 1'b0;
  logic [255:0] hs_data_next = '0;
  logic hs_last_next = 1'b0;
  logic hs_offer_pin = 1'b0;
  int hs_last_cycle = 0;

  assign hs_tvalid = hs_offer_pin & core_rst_n;

  function automatic int shape_beats(input int slot, input int shape);
    case (shape)
      SHAPE_EARLY_LAST: return case_hs_beats[slot] / 2;
      SHAPE_LATE_LAST: return case_hs_beats[slot] + LATE_EXTRA_BEATS;
      default: return case_hs_beats[slot];
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (hs_tvalid && hs_tready === 1'b1) begin
        // A loading packet becomes two chain words a beat, so its beats are taken at most every other cycle
        if (hs_queue[0].loads && hs_position > 0 && core_cycle - hs_last_cycle < 2) begin
          fail("hidden-state beats taken in consecutive cycles while loading");
        end
        hs_last_cycle = core_cycle;
        hs_accepted++;
        hs_position++;
        if (hs_budget > 0) begin
          hs_budget--;
        end
        if (hs_position == hs_queue[0].beats) begin
          void'(hs_queue.pop_front());
          hs_position = 0;
        end
      end
      if (!(hs_tvalid && hs_tready !== 1'b1)) begin
        if (hs_queue.size() > 0 && hs_budget != 0 && !(hs_gaps && $urandom_range(3) == 0)) begin
          hs_offer <= 1'b1;
          hs_data_next <= hs_mem[hs_queue[0].slot * HS_STRIDE + hs_position % case_hs_beats[hs_queue[0].slot]];
          hs_last_next <= (hs_position == hs_queue[0].last_at);
        end else begin
          hs_offer <= 1'b0;
        end
      end
    end
  end

  // Each source decides on the rising edge and drives its pins on the falling edge. A netlist whose
  // clock passes through buffers would otherwise take a value driven on the rising edge in that edge.
  always @(negedge core_clk) begin
    hs_offer_pin <= hs_offer;
    hs_tdata <= hs_data_next;
    hs_tlast <= hs_last_next;
  end

  // Weight source, reset with the core domain. Generated weights follow the test vectors' xorshift32 rule.

  typedef struct {
    int slot;
    int beats;
    bit computes;
    bit discarded;
    int id;
  } w_stream_t;

  w_stream_t w_queue[$];
  int w_streams = 0;
  int w_discard_id = -1;
  bit w_valid_before = 1'b0;
  int w_position = 0;
  int w_accepted = 0;
  int w_committed = 0;
  int w_budget = -1;
  bit w_gaps = 1'b0;
  bit w_offer = 1'b0;
  logic [511:0] w_data_next = '0;
  logic [15:0] w_scale_next = '0;
  logic w_offer_pin = 1'b0;
  bit w_loaded = 1'b0;
  logic [31:0] w_state = '0;
  int w_first_cycle = -1;
  int w_last_cycle = -1;
  int w_stream_first_cycle = -1;
  real w_first_ns = 0.0;
  real w_last_ns = 0.0;

  assign w_valid = w_offer_pin & core_rst_n;

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (w_valid && w_ready === 1'b1) begin
        if (LANE_WEIGHTS == 4 && w_queue[0].computes && w_position > 0 && core_cycle - w_last_cycle < 2) begin
          fail("weight beats taken in consecutive cycles with LANE_WEIGHTS 4");
        end

        // An error discard takes a beat every cycle, so the last two beats of a discarded stream that was
        // offered without a break are taken in consecutive cycles
        if (w_position == w_queue[0].beats - 1 && w_position > 0 && w_valid_before && !w_queue[0].computes
            && (w_queue[0].discarded || w_queue[0].id == w_discard_id) && core_cycle - w_last_cycle != 1) begin
          fail($sformatf("discarded weight beats taken %0d cycles apart, every cycle expected",
                         core_cycle - w_last_cycle));
        end
        w_accepted++;
        if (w_first_cycle < 0) begin
          w_first_cycle = core_cycle;
          w_first_ns = $realtime;
        end
        if (w_position == 0) begin
          w_stream_first_cycle = core_cycle;
        end
        w_last_cycle = core_cycle;
        w_last_ns = $realtime;
        w_position++;
        w_loaded = 1'b0;
        if (w_budget > 0) begin
          w_budget--;
        end
        if (w_position == w_queue[0].beats) begin
          void'(w_queue.pop_front());
          w_position = 0;
        end
      end
      if (!(w_valid && w_ready !== 1'b1)) begin
        if (!w_loaded && w_queue.size() > 0) begin
          automatic int slot = w_queue[0].slot;
          if (case_generated[slot] != 0) begin
            automatic logic [511:0] data;
            if (w_position == 0) begin
              w_state = case_seed[slot];
            end
            for (int word = 0; word < 16; word++) begin
              w_state = xorshift32(w_state);
              data[32*word +: 32] = w_state & 32'hBFBF_BFBF;
            end
            w_state = xorshift32(w_state);
            w_data_next <= data;
            w_scale_next <= 16'((w_state & 32'h0000_0F0F) + 32'h0000_7878);
          end else begin
            w_data_next <= w_mem[slot * W_STRIDE + w_position][511:0];
            w_scale_next <= w_mem[slot * W_STRIDE + w_position][527:512];
          end
          w_loaded = 1'b1;
        end
        w_offer <= w_loaded && w_budget != 0 && !(w_gaps && $urandom_range(3) == 0);
      end
      w_valid_before = w_valid;
    end else begin
      w_valid_before = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    w_offer_pin <= w_offer;
    w_data <= w_data_next;
    w_scale <= w_scale_next;
  end

  // Result sink, reset with the core domain

  int res_expect[$];
  string res_label[$];
  int res_beat = 0;
  int res_packets = 0;
  int res_last_cycle = 0;
  int res_first_cycle = 0;
  int res_packet_mismatches = 0;
  bit res_hold = 1'b0;
  bit res_random = 1'b0;
  logic res_ready_register = 1'b0;
  logic res_ready_pin = 1'b0;
  bit res_was_stalled = 1'b0;
  logic [64:0] res_stalled_beat = '0;

  assign res_tready = res_ready_pin & core_rst_n;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (checks_armed && res_was_stalled
          && (res_tvalid !== 1'b1 || {res_tlast, res_tdata} !== res_stalled_beat)) begin
        fail("result beat changed or was withdrawn while res_tready was low");
      end
      if (res_tvalid === 1'b1 && res_tready) begin
        if (res_expect.size() == 0) begin
          fail($sformatf("unexpected result beat %016h", res_tdata));
        end else begin
          automatic logic [63:0] expected = res_mem[res_expect[0] * RES_STRIDE + res_beat];
          if (res_beat == 0) begin
            res_first_cycle = core_cycle;
          end
          if (res_tdata !== expected) begin
            res_packet_mismatches++;
            if (res_packet_mismatches <= 6) begin
              fail($sformatf("%s beat %0d: %016h, expected %016h", res_label[0], res_beat, res_tdata, expected));
            end
          end
          if (res_tlast !== (res_beat == RESULT_BEATS - 1)) begin
            fail($sformatf("%s beat %0d: res_tlast %b", res_label[0], res_beat, res_tlast));
          end
          res_beat++;
          if (res_beat == RESULT_BEATS) begin
            if (res_packet_mismatches == 0) begin
              $display("STEP %s: 36 result beats match the model", res_label[0]);
            end else begin
              fail($sformatf("%s: %0d of 36 result beats differ from the model", res_label[0],
                             res_packet_mismatches));
            end
            void'(res_expect.pop_front());
            void'(res_label.pop_front());
            res_beat = 0;
            res_packet_mismatches = 0;
            res_packets++;
            res_last_cycle = core_cycle;
          end
        end
      end
      res_was_stalled = res_tvalid === 1'b1 && !res_tready;
      res_stalled_beat = {res_tlast, res_tdata};
      res_ready_register <= !res_hold && (!res_random || $urandom_range(9) < 3);
    end else begin
      res_was_stalled = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    res_ready_pin <= res_ready_register;
  end

  // A core reset flushes the stream partners

  always @(negedge core_rst_n) begin
    hs_queue.delete();
    hs_position = 0;
    hs_offer <= 1'b0;
    hs_accepted = 0;
    hs_committed = 0;
    w_queue.delete();
    w_position = 0;
    w_loaded = 1'b0;
    w_offer <= 1'b0;
    w_accepted = 0;
    w_committed = 0;
    if (res_beat != 0 || res_expect.size() != 0) begin
      $display("core reset drops %0d expected result packets", res_expect.size());
    end
    res_expect.delete();
    res_label.delete();
    res_beat = 0;
    res_packet_mismatches = 0;
  end

  // AHB-Lite master, and a second slave whose ready drives ahb_hready while it owns the data phase

  typedef struct {
    bit to_dut;
    bit active;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    int wait_states;
    int id;
  } ahb_transfer_t;

  ahb_transfer_t ahb_queue[$];
  ahb_transfer_t address_phase;
  ahb_transfer_t data_phase;
  bit address_valid = 1'b0;
  bit data_valid = 1'b0;
  bit data_to_dut = 1'b0;
  int data_cycles = 0;
  int other_wait = 0;
  bit other_hold = 1'b0;
  int ahb_next_id = 0;
  int ahb_done_count = 0;
  logic [31:0] ahb_done_rdata[64];
  bit ahb_done_error[64];
  bit ahb_done_aborted[64];
  int ahb_done_cycles[64];
  int ahb_done_core_cycle[64];
  int last_access_core_cycle = 0;
  bit error_first_cycle = 1'b0;

  // Master state moves on the rising edge, and the pins and the other slave's ready follow on the falling edge
  logic master_hsel = 1'b0;
  logic [11:0] master_haddr = '0;
  logic [1:0] master_htrans = 2'b00;
  logic master_hwrite = 1'b0;
  logic [2:0] master_hsize = 3'b010;
  logic [31:0] master_hwdata = '0;
  logic dut_owns_data = 1'b0;
  logic other_busy = 1'b0;

  assign ahb_hready = dut_owns_data ? ahb_hreadyout : !other_busy;

  always @(negedge fabric_clk) begin
    ahb_hsel <= master_hsel;
    ahb_haddr <= master_haddr;
    ahb_htrans <= master_htrans;
    ahb_hwrite <= master_hwrite;
    ahb_hsize <= master_hsize;
    ahb_hwdata <= master_hwdata;
    dut_owns_data <= data_valid && data_to_dut;
    other_busy <= data_valid && (other_wait != 0 || other_hold);
  end

  always @(posedge fabric_clk) begin
    if (ahb_hready === 1'b1) begin
      if (data_valid) begin
        automatic int slot = data_phase.id % 64;
        ahb_done_rdata[slot] = data_to_dut ? ahb_hrdata : 32'h0;
        ahb_done_error[slot] = data_to_dut && ahb_hresp === 1'b1;
        ahb_done_aborted[slot] = 1'b0;
        ahb_done_cycles[slot] = data_cycles + 1;
        ahb_done_core_cycle[slot] = core_cycle;
        if (data_to_dut && $isunknown({ahb_hresp, ahb_hrdata})) begin
          fail($sformatf("AHB response to offset %03h is unknown", data_phase.address));
        end
        ahb_done_count++;
      end
      data_valid <= address_valid;
      data_to_dut <= address_valid && address_phase.to_dut;
      data_phase <= address_phase;
      data_cycles <= 0;
      other_wait <= (address_valid && !address_phase.to_dut) ? address_phase.wait_states : 0;
      if (address_valid && address_phase.write) begin
        master_hwdata <= address_phase.wdata;
      end
      if (ahb_queue.size() > 0) begin
        automatic ahb_transfer_t next = ahb_queue.pop_front();
        address_valid <= 1'b1;
        address_phase <= next;
        master_hsel <= next.to_dut;
        master_haddr <= next.address;
        master_htrans <= next.active ? 2'b10 : 2'b00;
        master_hwrite <= next.write;
        master_hsize <= next.size;
      end else begin
        address_valid <= 1'b0;
        master_hsel <= 1'b0;
        master_htrans <= 2'b00;
        master_hwrite <= 1'b0;
      end
    end else begin
      data_cycles <= data_cycles + 1;
      if (data_valid && !data_to_dut && other_wait > 0) begin
        other_wait <= other_wait - 1;
      end
    end
  end

  // The bus master is reset with the fabric domain, so a transfer in its data phase is dropped.
  int fabric_quiet_until = 0;

  always @(negedge fabric_rst_n) begin
    if (data_valid && data_to_dut) begin
      automatic int slot = data_phase.id % 64;
      ahb_done_rdata[slot] = 32'h0;
      ahb_done_error[slot] = 1'b0;
      ahb_done_aborted[slot] = 1'b1;
      ahb_done_cycles[slot] = 0;
      ahb_done_count++;
      data_valid = 1'b0;
      data_to_dut = 1'b0;
    end
  end

  int fabric_reset_cycles = 0;
  int core_reset_cycles = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_cycles++;
      fabric_quiet_until = fabric_cycle + 8;
    end else begin
      fabric_reset_cycles = 0;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
  end

  // Two-cycle ERROR responses, and a ready slave whenever it owns no data phase
  always @(posedge fabric_clk) begin
    if (checks_armed && fabric_rst_n && fabric_cycle > fabric_quiet_until) begin
      if (data_valid && data_to_dut) begin
        if (error_first_cycle) begin
          if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1) begin
            fail("ERROR response not completed in its second cycle");
          end
          error_first_cycle = 1'b0;
        end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
          error_first_cycle = 1'b1;
        end else if (ahb_hresp === 1'b1) begin
          fail("ERROR response without its first cycle");
        end
      end else begin
        error_first_cycle = 1'b0;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("ahb_hreadyout %b ahb_hresp %b with no transfer of this slave", ahb_hreadyout,
                         ahb_hresp));
        end
      end
    end
  end

  // Transfers are queued to the master, which serves them in order, so a test procedure can post
  // several and then wait for each.
  function automatic int ahb_post(input bit to_dut, input bit active, input bit write, input logic [11:0] address,
                                  input logic [31:0] wdata, input logic [2:0] size, input int wait_states);
    ahb_transfer_t transfer;
    transfer.to_dut = to_dut;
    transfer.active = active;
    transfer.write = write;
    transfer.address = address;
    transfer.wdata = wdata;
    transfer.size = size;
    transfer.wait_states = wait_states;
    transfer.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic ahb_wait(input int id, output logic [31:0] rdata, output bit error, output bit aborted,
                          output int cycles);
    int waited;
    waited = 0;
    while (ahb_done_count <= id && waited < 20000) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (ahb_done_count <= id) begin
      fail("AHB transfer never completed");
      finish_run();
    end
    rdata = ahb_done_rdata[id % 64];
    error = ahb_done_error[id % 64];
    aborted = ahb_done_aborted[id % 64];
    cycles = ahb_done_cycles[id % 64];
    last_access_core_cycle = ahb_done_core_cycle[id % 64];
  endtask

  function automatic bit may_wait(input bit write, input logic [11:0] address);
    return write && (address[11:2] == REG_CTRL[11:2] || address[11:2] == REG_PWR_IDLE[11:2]
                     || address[11:2] == REG_PWR_OFF_MIN[11:2]);
  endfunction

  // Regulator model, whose power-good follows the request after a few hundred ns or falls when told to

  bit regulator_fail = 1'b0;
  int regulator_count = 0;
  logic regulator_good = 1'b0;
  logic good_dip = 1'b0;

  assign pwr_lane_good = regulator_good & ~good_dip;

  initial begin
    #0.05;
    forever begin
      #(REGULATOR_TICK_NS);
      if (regulator_fail) begin
        regulator_good = 1'b0;
        regulator_count = 0;
      end else if ((pwr_lane_req === 1'b1) != regulator_good) begin
        regulator_count++;
        if (regulator_count >= ((pwr_lane_req === 1'b1) ? REGULATOR_RISE_TICKS : REGULATOR_FALL_TICKS)) begin
          regulator_good = (pwr_lane_req === 1'b1);
          regulator_count = 0;
        end
      end else begin
        regulator_count = 0;
      end
    end
  end

  // Power-good dips shorter than a core period, low across the edge of core cycle good_dip_cycle and no
  // other. The test procedures only post the cycle, because this process must own the pin like the pin
  // driver below.
  //
  // GOOD_PULSE_LANE7 instead gives the 0 to lane 7's own power-good synchronizer of the earlier RTL,
  // which had one per lane. Its input port shares the pin's net, so a force there reaches every copy.
  // The first flop is forced to 0 from that edge to the next, then set back to the 1 it would hold.
  int good_dip_cycle = -1;
  int good_dips = 0;

  always @(posedge core_clk) begin
    if (core_cycle == good_dip_cycle - 1) begin
      #(core_period_ns / 4.0);
`ifdef GOOD_PULSE_LANE7
      #(core_period_ns);
      force dut.u_weight_spine.g_lane[7].u_good_sync.stage1 = 1'b0;
      #(core_period_ns);
      force dut.u_weight_spine.g_lane[7].u_good_sync.stage1 = 1'b1;
      release dut.u_weight_spine.g_lane[7].u_good_sync.stage1;
`else
      good_dip = 1'b1;
      #(core_period_ns * 0.9);
      good_dip = 1'b0;
`endif
      good_dip_cycle = -1;
      good_dips++;
    end
  end

  // Four-phase handshake, in which the request rises only once good has been low for the minimum off time
  int off_min_cycles = 64;
  int request_rises = 0;
  int request_falls = 0;
  int request_fall_cycle = 0;
  int both_low_cycle = 0;
  bit request_previous = 1'b0;
  bit good_previous = 1'b0;
  bit both_low_previous = 1'b1;
  bit request_has_fallen = 1'b0;
  bit power_loss_seen = 1'b0;
  bit power_must_hold = 1'b0;

  always @(pwr_lane_req or pwr_lane_good) begin
    automatic bit request_now = (pwr_lane_req === 1'b1);
    automatic bit good_now = (pwr_lane_good === 1'b1);
    automatic bit both_low = (pwr_lane_req === 1'b0 && pwr_lane_good === 1'b0);
    if (checks_armed) begin
      if (request_now && !request_previous) begin
        request_rises++;
        if (pwr_lane_good !== 1'b0) begin
          fail("pwr_lane_req rose while pwr_lane_good was still high");
        end else if (request_has_fallen && core_cycle - both_low_cycle < off_min_cycles) begin
          fail($sformatf("pwr_lane_req rose %0d core cycles after the lanes went off, minimum %0d",
                         core_cycle - both_low_cycle, off_min_cycles));
        end
      end
      if (!request_now && request_previous) begin
        request_falls++;
        request_fall_cycle = core_cycle;
        request_has_fallen = 1'b1;
        if (!good_now && !power_loss_seen) begin
          fail("pwr_lane_req fell before pwr_lane_good rose");
        end
        if (power_must_hold) begin
          fail("pwr_lane_req fell while a step was pending or running");
        end
        power_loss_seen = 1'b0;
      end
      if (!good_now && good_previous && request_now) begin
        power_loss_seen = 1'b1;
      end
    end
    if (both_low && !both_low_previous) begin
      both_low_cycle = core_cycle;
    end
    request_previous = request_now;
    good_previous = good_now;
    both_low_previous = both_low;
  end

  // Outputs are never unknown once reset has acted, and ports are idle while their logic is in reset

  int unknown_reports = 0;

  always @(posedge core_clk) begin
    if (checks_armed) begin
      if ($isunknown({w_ready, hs_tready, res_tvalid, res_tdata, res_tlast}) && unknown_reports < 5) begin
        unknown_reports++;
        fail($sformatf("unknown stream output: w_ready %b hs_tready %b res_tvalid %b res_tlast %b", w_ready,
                       hs_tready, res_tvalid, res_tlast));
      end
      if (core_reset_cycles > 4 && (w_ready !== 1'b0 || hs_tready !== 1'b0 || res_tvalid !== 1'b0)) begin
        fail("a stream port is active while the core is in reset");
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (checks_armed) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, pwr_lane_req, irq})
          && unknown_reports < 5) begin
        unknown_reports++;
        fail($sformatf("unknown output: hreadyout %b hresp %b req %b irq %b hrdata %h", ahb_hreadyout, ahb_hresp,
                       pwr_lane_req, irq, ahb_hrdata));
      end
      if (fabric_reset_cycles > 4 && (irq !== 1'b0 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)) begin
        fail("irq, ahb_hresp or ahb_hrdata is not 0 in a fabric reset");
      end
    end
  end

  // Pin driver. Reset pins, scan_mode and the other slave's hold feed combinational logic, and the
  // compiled bench did not propagate writes to them made by class methods, so only this process writes
  // them. A request takes effect its delay after the next fabric edge, or after the start of the next
  // data phase of this slave.
  localparam int PIN_CORE_RESET = 0;
  localparam int PIN_FABRIC_RESET = 1;
  localparam int PIN_SCAN_MODE = 2;
  localparam int PIN_OTHER_HOLD = 3;

  typedef struct {
    int pin;
    logic value;
    real delay_ns;
    bit in_data_phase;
  } pin_request_t;

  pin_request_t pin_requests[$];
  int pin_requests_issued = 0;
  int pin_requests_done = 0;

  initial begin
    pin_request_t request;
    forever begin
      @(posedge fabric_clk);
      while (pin_requests.size() > 0) begin
        request = pin_requests.pop_front();
        if (request.in_data_phase) begin
          wait (data_valid && data_to_dut);
        end
        #(request.delay_ns);
        case (request.pin)
          PIN_CORE_RESET: core_rst_n = request.value;
          PIN_FABRIC_RESET: fabric_rst_n = request.value;
          PIN_SCAN_MODE: scan_mode = request.value;
          default: other_hold = request.value;
        endcase
        pin_requests_done++;
      end
    end
  end

  function automatic void post_pin(input int pin, input logic value, input real delay_ns,
                                   input bit in_data_phase = 1'b0);
    pin_request_t request;
    request.pin = pin;
    request.value = value;
    request.delay_ns = delay_ns;
    request.in_data_phase = in_data_phase;
    pin_requests.push_back(request);
    pin_requests_issued++;
  endfunction

  task automatic wait_pins();
    for (int i = 0; i < 2000 && pin_requests_done < pin_requests_issued; i++) @(posedge fabric_clk);
    if (pin_requests_done < pin_requests_issued) begin
      fail("pin requests never applied");
    end
  endtask

  task automatic set_pin(input int pin, input logic value, input real delay_ns);
    post_pin(pin, value, delay_ns);
    wait_pins();
  endtask

  // The test procedures are methods of one class, so that a simulator builds each procedure once where
  // it would copy a module task into every place that calls it.
  class EngineTests;

    // Reads a case's vectors. A file must hold exactly the lines expected, so its last line overwrites a
    // marker and the entry after it keeps one.
    task load_case(input int slot, input string name, input int step);
      string base;
      int cfg_base;
      int hs_base;
      int w_base;
      int res_base;
      base = $sformatf("tests/cases/%s/step%0d", name, step);
      case_label[slot] = $sformatf("%s/step%0d", name, step);
      if (!file_exists({base, ".cfg"}) || !file_exists({base, ".hs"})) begin
        fail({"missing vectors ", base});
        finish_run();
      end

      cfg_base = slot * CFG_STRIDE;
      cfg_mem[cfg_base + 6] = 32'hDEAD_BEEF;
      cfg_mem[cfg_base + 7] = 32'hDEAD_BEEF;
      $readmemh({base, ".cfg"}, cfg_mem, cfg_base);
      if (cfg_mem[cfg_base + 6] === 32'hDEAD_BEEF || cfg_mem[cfg_base + 7] !== 32'hDEAD_BEEF) begin
        fail({base, ".cfg does not hold seven lines"});
        finish_run();
      end
      case_hidden[slot] = int'(cfg_mem[cfg_base]);
      case_rows[slot] = int'(cfg_mem[cfg_base + 1]);
      case_engine[slot] = int'(cfg_mem[cfg_base + 2]);
      case_generated[slot] = int'(cfg_mem[cfg_base + 3]);
      case_seed[slot] = cfg_mem[cfg_base + 4];
      case_hs_beats[slot] = int'(cfg_mem[cfg_base + 5]);
      case_w_beats[slot] = int'(cfg_mem[cfg_base + 6]);
      case_has_results[slot] = file_exists({base, ".res"});
      if (case_hs_beats[slot] < 1 || case_hs_beats[slot] > HS_STRIDE - 1
          || case_w_beats[slot] != case_rows[slot] * case_hidden[slot] / 8
          || (case_generated[slot] == 0 && case_w_beats[slot] > W_STRIDE - 1)) begin
        fail($sformatf("%s: %0d hidden-state beats and %0d weight beats are beyond this bench", base,
                       case_hs_beats[slot], case_w_beats[slot]));
        finish_run();
      end

      hs_base = slot * HS_STRIDE;
      hs_mem[hs_base + case_hs_beats[slot] - 1] = {8{32'hDEAD_BEEF}};
      hs_mem[hs_base + case_hs_beats[slot]] = {8{32'hDEAD_BEEF}};
      $readmemh({base, ".hs"}, hs_mem, hs_base);
      if (hs_mem[hs_base + case_hs_beats[slot] - 1] === {8{32'hDEAD_BEEF}}
          || hs_mem[hs_base + case_hs_beats[slot]] !== {8{32'hDEAD_BEEF}}) begin
        fail($sformatf("%s.hs does not hold %0d beats", base, case_hs_beats[slot]));
        finish_run();
      end

      if (case_generated[slot] == 0) begin
        if (!file_exists({base, ".w"})) begin
          fail({"missing vectors ", base, ".w"});
          finish_run();
        end
        w_base = slot * W_STRIDE;
        w_mem[w_base + case_w_beats[slot] - 1] = {33{16'hDEAD}};
        w_mem[w_base + case_w_beats[slot]] = {33{16'hDEAD}};
        $readmemh({base, ".w"}, w_mem, w_base);
        if (w_mem[w_base + case_w_beats[slot] - 1] === {33{16'hDEAD}}
            || w_mem[w_base + case_w_beats[slot]] !== {33{16'hDEAD}}) begin
          fail($sformatf("%s.w does not hold %0d beats", base, case_w_beats[slot]));
          finish_run();
        end
      end

      if (case_has_results[slot]) begin
        res_base = slot * RES_STRIDE;
        res_mem[res_base + RESULT_BEATS - 1] = {4{16'hDEAD}};
        res_mem[res_base + RESULT_BEATS] = {4{16'hDEAD}};
        $readmemh({base, ".res"}, res_mem, res_base);
        if (res_mem[res_base + RESULT_BEATS - 1] === {4{16'hDEAD}}
            || res_mem[res_base + RESULT_BEATS] !== {4{16'hDEAD}}) begin
          fail({base, ".res does not hold 36 beats"});
          finish_run();
        end
      end
      $display("case %s: H %0d, %0d rows, engine %0d, %0d weight beats, generated %0d, results %0d",
               case_label[slot], case_hidden[slot], case_rows[slot], case_engine[slot], case_w_beats[slot],
               case_generated[slot], case_has_results[slot]);
    endtask

    // Register accesses, each checked for its response and wait states
    task register_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                         input logic [2:0] size, input bit expect_error, input bit check_value,
                         input logic [31:0] expected, input string what, output logic [31:0] rdata);
      bit error;
      bit aborted;
      int cycles;
      bit quiet;
      string access;
      if (write) begin
        access = $sformatf("%s: write of offset %03h", what, address);
      end else begin
        access = $sformatf("%s: read of offset %03h", what, address);
      end
      quiet = fabric_cycle <= fabric_quiet_until + 2;
      // Every access follows one to the other slave, so ahb_hready comes from that slave in our address phase
      void'(ahb_post(1'b0, 1'b1, 1'b0, 12'h100, 32'h0, SIZE_WORD, $urandom_range(3)));
      ahb_wait(ahb_post(1'b1, 1'b1, write, address, wdata, size, 0), rdata, error, aborted, cycles);
      quiet = quiet || fabric_cycle <= fabric_quiet_until + 2;
      if (aborted) begin
        fail({access, " was dropped"});
      end else if (error && !expect_error) begin
        fail({access, " answered ERROR"});
      end else if (!error && expect_error) begin
        fail({access, " answered OKAY, ERROR expected"});
      end else if (error && cycles != 2) begin
        fail($sformatf("%s: ERROR response took %0d cycles", access, cycles));
      end else if (!error && cycles > 1 && !may_wait(write, address) && !quiet) begin
        fail($sformatf("%s: %0d wait states", access, cycles - 1));
      end else if (check_value && rdata !== expected) begin
        fail($sformatf("%s: %08h, expected %08h", access, rdata, expected));
      end
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] rdata;
      register_access(1'b1, address, data, SIZE_WORD, 1'b0, 1'b0, 32'h0, "register", rdata);
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      register_access(1'b0, address, 32'h0, SIZE_WORD, 1'b0, 1'b0, 32'h0, "register", data);
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] rdata;
      register_access(1'b0, address, 32'h0, SIZE_WORD, 1'b0, 1'b1, expected, what, rdata);
    endtask

    task reg_expect_error(input bit write, input logic [11:0] address, input string what);
      logic [31:0] rdata;
      register_access(write, address, 32'h0, SIZE_WORD, 1'b1, 1'b0, 32'h0, what, rdata);
    endtask

    // Reads STATUS until (STATUS & mask) == value
    task wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit_ns,
                     input string what);
      logic [31:0] status;
      realtime deadline;
      deadline = $realtime + limit_ns;
      reg_read(REG_STATUS, status);
      while ((status & mask) !== value && $realtime < deadline) begin
        reg_read(REG_STATUS, status);
      end
      if ((status & mask) !== value) begin
        fail($sformatf("%s: STATUS %08h after %0d ns", what, status, limit_ns));
      end
    endtask

    task expect_error_bits(input logic [31:0] expected, input string what);
      reg_expect(REG_ERROR, expected, what);
      reg_write(REG_ERROR, ERR_ALL);
    endtask

    // Steps

    int start_done_cycle = 0;

    task power_on_reset();
      wait_fabric(24);
      set_pin(PIN_FABRIC_RESET, 1'b1, 0.31);
      wait_core(3);
      set_pin(PIN_CORE_RESET, 1'b1, 0.13);
      wait_fabric(8);
      checks_armed = 1'b1;
      wait_status(ST_CORE_RESET, 32'h0, 400, "core leaves reset");
    endtask

    task configure(input int slot);
      reg_write(REG_HIDDEN, 32'(case_hidden[slot]));
      reg_write(REG_ROWS, 32'(case_rows[slot]));
      reg_write(REG_ENGINE, 32'(case_engine[slot]));
    endtask

    // Puts a step's packet and weights on offer. The engine must take them only once the step starts.
    task offer_step(input int slot, input int shape, input bit with_results);
      hs_packet_t packet;
      w_stream_t stream;
      packet.slot = slot;
      packet.beats = shape_beats(slot, shape);
      packet.last_at = packet.beats - 1;
      packet.loads = with_results;
      hs_queue.push_back(packet);
      stream.slot = slot;
      stream.beats = case_w_beats[slot];
      stream.computes = with_results;
      stream.discarded = shape != SHAPE_NORMAL && !with_results;
      stream.id = w_streams;
      w_streams++;
      w_queue.push_back(stream);
      if (with_results) begin
        if (!case_has_results[slot]) begin
          fail({case_label[slot], " has no expected results"});
        end
        res_expect.push_back(slot);
        res_label.push_back(case_label[slot]);
      end
    endtask

    task commit_step(input int slot, input int shape);
      hs_committed += shape_beats(slot, shape);
      w_committed += case_w_beats[slot];
    endtask

    task write_start(input logic [31:0] command);
      reg_write(REG_CTRL, command);
      start_done_cycle = last_access_core_cycle;
    endtask

    task start_step(input int slot, input int shape);
      write_start(CMD_START);
      commit_step(slot, shape);
    endtask

    task wait_packets(input int target, input int limit_cycles, input string what);
      int waited;
      waited = 0;
      while (res_packets < target && waited < limit_cycles) begin
        @(posedge core_clk);
        waited++;
      end
      if (res_packets < target) begin
        fail($sformatf("%s: no results within %0d core cycles", what, limit_cycles));
      end
    endtask

    function int step_limit(input int slot);
      return 6000 + 3 * case_w_beats[slot] + 2 * case_hidden[slot];
    endfunction

    task wait_taken(input int weights, input int limit_cycles, input string what);
      int waited;
      waited = 0;
      while (w_accepted < weights && waited < limit_cycles) begin
        @(posedge core_clk);
        waited++;
      end
      if (w_accepted < weights) begin
        fail($sformatf("%s: only %0d of %0d weight beats taken", what, w_accepted, weights));
      end
    endtask

    task check_counts(input string what);
      wait_core(40);
      if (hs_accepted != hs_committed || w_accepted != w_committed) begin
        fail($sformatf("%s: engine took %0d hidden-state and %0d weight beats, its steps own %0d and %0d", what,
                       hs_accepted, w_accepted, hs_committed, w_committed));
      end else begin
        note($sformatf("%s: %0d hidden-state and %0d weight beats taken, none of a step not started", what,
                       hs_accepted, w_accepted));
      end
    endtask

    // CYCLE_COUNT starts when the START reaches the core, a few cycles after the bench sees the write
    // complete. A cycle either way is left for where each count begins.
    task check_cycle_count(output logic [31:0] counted);
      int bench_cycles;
      bench_cycles = res_last_cycle - start_done_cycle;
      reg_read(REG_CYCLE_COUNT, counted);
      if (int'(counted) > bench_cycles + 1 || int'(counted) < bench_cycles - 64) begin
        fail($sformatf("CYCLE_COUNT %0d, the bench counts %0d from the START write", counted, bench_cycles));
      end
    endtask

    task wait_idle(input string what);
      wait_status(ST_BUSY | ST_EMIT | ST_PHASE, phase_bits(STEP_IDLE), 20000, what);
    endtask

    // A step without expected results must end in an error, which is a misplaced hs_tlast when its
    // configured packet length is not 4 x H / 32.
    task run_step(input int slot);
      int target;
      logic [31:0] error_bits;
      target = res_packets + 1;
      configure(slot);
      offer_step(slot, SHAPE_NORMAL, case_has_results[slot]);
      start_step(slot, SHAPE_NORMAL);
      if (case_has_results[slot]) begin
        wait_packets(target, step_limit(slot), case_label[slot]);
        wait_idle(case_label[slot]);
      end else begin
        wait_status(ST_BUSY, 32'h0, 20000, case_label[slot]);
        reg_read(REG_ERROR, error_bits);
        if (error_bits == 32'h0 || (case_hs_beats[slot] != case_hidden[slot] / 8 && !error_bits[0])) begin
          fail($sformatf("%s ended with ERROR %08h", case_label[slot], error_bits));
        end else begin
          note($sformatf("%s ended with ERROR %08h and no results", case_label[slot], error_bits));
        end
        reg_write(REG_ERROR, ERR_ALL);
      end
    endtask

    task run_case(input string name);
      for (int step = 0; case_step_exists(name, step); step++) begin
        load_case(step % SLOTS, name, step);
        run_step(step % SLOTS);
      end
      check_counts(name);
    endtask

    // A step that loses power with many weight beats left discards them
    task power_loss();
      if (w_queue.size() > 0 && w_queue[0].beats - w_position > 64) begin
        w_discard_id = w_queue[0].id;
      end
      #0.21;
      regulator_fail = 1'b1;
    endtask

    task regulator_recovers();
      int waited;
      waited = 0;
      while (pwr_lane_req !== 1'b0 && waited < 2000) begin
        @(posedge fabric_clk);
        waited++;
      end
      if (pwr_lane_req !== 1'b0) begin
        fail("pwr_lane_req stays high after power-good fell");
      end
      regulator_fail = 1'b0;
    endtask

    task wait_power(input int power, input string what);
      wait_status(ST_POWER, power_bits(power), 20000, what);
    endtask

    // Sustained step with weights offered every cycle

    task test_workload();
      int cycles;
      int step_cycles;
      int rate;
      logic [31:0] counted;
      load_case(0, "wl", 0);
      reg_write(REG_CTRL, CMD_POWER_UP);
      wait_power(LANES_ON, "lanes on before the workload");
      configure(0);
      offer_step(0, SHAPE_NORMAL, 1'b1);
      w_first_cycle = -1;
      start_step(0, SHAPE_NORMAL);
      wait_packets(1, step_limit(0), "workload");
      step_cycles = res_last_cycle - start_done_cycle;
      wait_idle("workload");
      check_counts("workload");
      reg_expect(REG_STEP_COUNT, 32'd1, "one step completed");
      check_cycle_count(counted);
      cycles = w_last_cycle - w_first_cycle + 1;
      rate = (100 * case_w_beats[0] * 64) / (cycles * 8 * LANE_WEIGHTS);
      note($sformatf("workload: %0d weight beats in %0d cycles, step %0d cycles, CYCLE_COUNT %0d",
                     case_w_beats[0], cycles, step_cycles, counted));
      $display("FIGURE weight_rate_pct %0d", rate);
      $display("FIGURE step_cycles %0d", step_cycles);
      $display("FIGURE compute_start_ns %0d", int'(w_first_ns));
      $display("FIGURE compute_end_ns %0d", int'(w_last_ns));
    endtask

    // Each reset alone in mid-traffic, then a transfer in the first cycle after it

    // Waits until the other slave holds ahb_hready low with our transfer's address phase behind it.
    // The caller then releases both just after the next fabric edge, so the edge after it samples the
    // address phase.
    task wait_held_address_phase();
      for (int i = 0; i < 200 && !(data_valid && !data_to_dut && address_valid && address_phase.to_dut); i++) begin
        @(posedge fabric_clk);
      end
      if (!(data_valid && !data_to_dut && address_valid && address_phase.to_dut)) begin
        fail("the bus never held the transfer behind the other slave");
      end
      #0.1;
    endtask

    task test_resets();
      logic [31:0] rdata;
      bit error;
      bit aborted;
      int cycles;
      int id;
      load_case(0, "two_steps", 0);
      load_case(1, "two_steps", 1);
      load_case(2, "basic", 0);

      // Core reset in the middle of compute
      configure(0);
      offer_step(0, SHAPE_NORMAL, 1'b0);
      start_step(0, SHAPE_NORMAL);
      wait_taken(case_w_beats[0] / 2, step_limit(0), "core reset test");
      set_pin(PIN_CORE_RESET, 1'b0, 0.29);
      wait_fabric(20);
      reg_expect(REG_STATUS, ST_CORE_RESET, "STATUS in a core reset");
      reg_expect_error(1'b0, REG_STEP_COUNT, "core register in a core reset");
      if (pwr_lane_req !== 1'b0) begin
        fail("pwr_lane_req still high 20 fabric cycles into a core reset");
      end
      configure(1);

      // START in the first fabric cycle after the release, behind a slave that holds ahb_hready low
      offer_step(1, SHAPE_NORMAL, 1'b1);
      set_pin(PIN_OTHER_HOLD, 1'b1, 0.0);
      void'(ahb_post(1'b0, 1'b1, 1'b0, 12'h100, 32'h0, SIZE_WORD, 0));
      id = ahb_post(1'b1, 1'b1, 1'b1, REG_CTRL, CMD_START, SIZE_WORD, 0);
      wait_held_address_phase();
      post_pin(PIN_CORE_RESET, 1'b1, 0.25);
      set_pin(PIN_OTHER_HOLD, 1'b0, 0.0);
      ahb_wait(id, rdata, error, aborted, cycles);
      if (!error) begin
        fail("START in the first cycle after a core reset answered OKAY, ERROR expected");
      end else begin
        note("START in the first fabric cycle after the core reset: ERROR response");
      end
      wait_core(20);
      if (hs_accepted != 0 || w_accepted != 0) begin
        fail("a stream beat offered after the core reset was taken before a step opened the stream");
      end
      wait_status(ST_CORE_RESET, 32'h0, 400, "core leaves reset");
      reg_expect(REG_STEP_COUNT, 32'd0, "STEP_COUNT after a core reset");
      start_step(1, SHAPE_NORMAL);
      wait_packets(res_packets + 1, step_limit(1), "step after the core reset");
      wait_idle("step after the core reset");
      check_counts("core reset");
      reg_expect(REG_ERROR, 32'h0, "a core reset sets no ERROR bit");
      reg_expect(REG_STEP_COUNT, 32'd1, "STEP_COUNT counts from the core reset");
      reg_write(REG_IRQ_STATUS, 32'h3);

      // Fabric reset in the middle of a step and during an AHB access. The step is held in compute
      // until the START written after the resets has been rejected.
      reg_write(REG_PWR_OFF_MIN, 32'd80);
      off_min_cycles = 80;
      configure(2);
      offer_step(2, SHAPE_NORMAL, 1'b1);
      start_step(2, SHAPE_NORMAL);
      reg_write(REG_ROWS, 32'd5);
      reg_write(REG_ENGINE, 32'd9);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      wait_taken(w_committed - case_w_beats[2] / 2, step_limit(2), "fabric reset test");
      w_budget = 0;
      if (pwr_lane_req !== 1'b1) begin
        fail("pwr_lane_req low in the middle of compute");
      end
      power_must_hold = 1'b1;
      post_pin(PIN_FABRIC_RESET, 1'b0, 0.3, 1'b1);
      id = ahb_post(1'b1, 1'b1, 1'b1, REG_HIDDEN, 32'd512, SIZE_WORD, 0);
      wait_pins();
      ahb_wait(id, rdata, error, aborted, cycles);
      if (!aborted) begin
        fail("the transfer in its data phase at the fabric reset was not dropped by the master");
      end
      off_min_cycles = 64;

      // A read captured during the reset completes after it on the reset values
      wait_fabric(4);
      id = ahb_post(1'b1, 1'b1, 1'b0, REG_IRQ_ENABLE, 32'h0, SIZE_WORD, 0);
      wait_fabric(19);
      set_pin(PIN_FABRIC_RESET, 1'b1, 0.3);
      ahb_wait(id, rdata, error, aborted, cycles);
      if (error || aborted || rdata !== 32'h0) begin
        fail($sformatf("read captured in a fabric reset: error %0d, IRQ_ENABLE %08h", error, rdata));
      end else begin
        note($sformatf("read captured in the fabric reset: reset value after %0d cycles", cycles));
      end

      // A second fabric reset, and a write in the first cycle after it behind a slave that holds ahb_hready low
      wait_fabric(3);
      post_pin(PIN_FABRIC_RESET, 1'b0, 0.3);
      set_pin(PIN_OTHER_HOLD, 1'b1, 0.0);
      void'(ahb_post(1'b0, 1'b1, 1'b0, 12'h100, 32'h0, SIZE_WORD, 0));
      id = ahb_post(1'b1, 1'b1, 1'b1, REG_HIDDEN, 32'h300, SIZE_WORD, 0);
      wait_fabric(16);
      wait_held_address_phase();
      post_pin(PIN_FABRIC_RESET, 1'b1, 0.3);
      set_pin(PIN_OTHER_HOLD, 1'b0, 0.0);
      ahb_wait(id, rdata, error, aborted, cycles);
      if (error || aborted) begin
        fail("write offered across the fabric reset release did not complete with OKAY");
      end else begin
        note($sformatf("write in the first fabric cycle after the fabric reset: OKAY after %0d cycles", cycles));
      end
      if (pwr_lane_req !== 1'b1) begin
        fail("pwr_lane_req fell in a fabric reset");
      end
      reg_expect(REG_HIDDEN, 32'h300, "write in the first cycle after the fabric reset");
      reg_expect(REG_ROWS, 32'h400, "ROWS after a fabric reset");
      reg_expect(REG_ENGINE, 32'h0, "ENGINE after a fabric reset");
      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a fabric reset");
      reg_expect(REG_PWR_OFF_MIN, 32'h40, "PWR_OFF_MIN after a fabric reset");
      reg_expect(REG_ERROR, 32'h0, "ERROR after a fabric reset");

      // START while the step still runs, rejected by the core
      write_start(CMD_START);
      wait_fabric(40);
      reg_expect(REG_ERROR, ERR_BUSY, "START just after a fabric reset while a step runs");
      reg_write(REG_ERROR, ERR_ALL);
      w_budget = -1;
      wait_packets(res_packets + 1, step_limit(2), "step across the fabric resets");
      power_must_hold = 1'b0;
      wait_idle("step across the fabric resets");
      check_counts("fabric reset");
      reg_expect(REG_STEP_COUNT, 32'd2, "a fabric reset leaves STEP_COUNT alone");
      reg_read(REG_IRQ_STATUS, rdata);
      if (rdata[0] !== 1'b1) begin
        fail("IRQ_STATUS.DONE not set by the step that ran across the fabric resets");
      end
      reg_write(REG_IRQ_STATUS, 32'h3);

      // Core reset in the middle of the result packet
      configure(1);
      offer_step(1, SHAPE_NORMAL, 1'b1);
      res_random = 1'b1;
      start_step(1, SHAPE_NORMAL);
      for (int i = 0; i < step_limit(1) && res_beat < RESULT_BEATS / 2; i++) @(posedge core_clk);
      if (res_beat < RESULT_BEATS / 2 || res_tvalid !== 1'b1) begin
        fail($sformatf("result packet not under way before the core reset: beat %0d", res_beat));
      end
      res_random = 1'b0;
      set_pin(PIN_CORE_RESET, 1'b0, 0.29);
      wait_fabric(20);
      set_pin(PIN_CORE_RESET, 1'b1, 0.17);
      wait_status(ST_CORE_RESET, 32'h0, 400, "core leaves reset");
      reg_expect(REG_IRQ_STATUS, 32'h0, "a step cut by a core reset sets no DONE");
      reg_expect(REG_ERROR, 32'h0, "a step cut by a core reset sets no ERROR bit");
      reg_expect(REG_STEP_COUNT, 32'd0, "STEP_COUNT after a core reset in emit");
      note("core reset in the middle of a result packet: packet cut, no DONE, no ERROR bit");

      // A clean step afterwards
      run_step(0);
      check_counts("after the resets");
    endtask

    // Starts in every power state, power-down commands in every phase

    task step_with_power_down(input int slot, input int phase, input string what);
      int falls;
      int target;
      int shape;
      bit errored;
      shape = (phase == STEP_DISCARD) ? SHAPE_LATE_LAST : SHAPE_NORMAL;
      errored = (phase == STEP_DISCARD);
      wait_power(LANES_OFF, {what, ": lanes off first"});
      reg_write(REG_ERROR, ERR_ALL);
      falls = request_falls;
      target = res_packets + 1;
      if (phase == STEP_MERGE) begin
        // The previous step's results are held so that this step's merge waits
        res_hold = 1'b1;
        configure(3);
        offer_step(3, SHAPE_NORMAL, 1'b1);
        start_step(3, SHAPE_NORMAL);
        wait_status(ST_EMIT | ST_BUSY, ST_EMIT, 20000, {what, ": previous step emitting"});
        target = res_packets + 2;
      end
      configure(slot);
      if (phase == STEP_LOAD) begin
        hs_budget = 0;
      end
      if (phase == STEP_COMPUTE || phase == STEP_DISCARD) begin
        w_budget = 0;
      end
      if (phase == STEP_EMIT) begin
        res_hold = 1'b1;
      end
      offer_step(slot, shape, !errored);
      start_step(slot, shape);
      if (phase == STEP_EMIT) begin
        wait_status(ST_EMIT | ST_BUSY, ST_EMIT, 20000, what);
      end else begin
        wait_status(ST_PHASE, phase_bits(phase), 20000, what);
      end
      reg_write(REG_CTRL, CMD_POWER_DOWN);
      for (int i = 0; i < 2000 && pwr_lane_req !== 1'b1; i++) @(posedge fabric_clk);
      power_must_hold = 1'b1;
      wait_core(50);
      hs_budget = -1;
      w_budget = -1;
      res_hold = 1'b0;
      if (errored) begin
        // The discard is over once the ports have taken the step's last beats
        for (int i = 0; i < 20000 && (w_accepted < w_committed || hs_accepted < hs_committed); i++) begin
          @(posedge core_clk);
        end
        power_must_hold = 1'b0;
        wait_status(ST_BUSY, 32'h0, 20000, what);
        expect_error_bits(ERR_HS_TLAST, {what, ": missing hs_tlast"});
      end else begin
        wait_packets(target, step_limit(slot), what);
        power_must_hold = 1'b0;
      end
      wait_power(LANES_OFF, {what, ": held power-down"});
      if (request_falls != falls + 1) begin
        fail({what, ": the held power-down did not happen"});
      end
      check_counts(what);
      note({what, ": power-down held until the step ended, then done"});
    endtask

    task test_power_states();
      int falls;
      int rises;
      int idle_cycles;
      load_case(0, "basic", 0);
      load_case(1, "one_row", 0);
      load_case(2, "abort", 1);
      load_case(3, "sparse", 0);

      // A start in each power state
      wait_power(LANES_OFF, "lanes off after reset");
      run_step(0);
      note("start while off");
      wait_power(LANES_ON, "lanes stay on");
      run_step(1);
      note("start while on");

      falls = request_falls;
      rises = request_rises;
      reg_write(REG_CTRL, CMD_POWER_DOWN);
      wait_power(LANES_FALLING, "powering down");
      run_step(0);
      if (request_falls != falls + 1 || request_rises != rises + 1) begin
        fail("a start while powering down did not finish the power-down and power up again");
      end
      note("start while powering down");

      reg_write(REG_CTRL, CMD_POWER_DOWN);
      wait_power(LANES_OFF, "lanes off");
      reg_write(REG_CTRL, CMD_POWER_UP);
      wait_power(LANES_RISING, "powering up");
      run_step(1);
      note("start while powering up");

      // Configuration written after a START that waits for power
      reg_write(REG_CTRL, CMD_POWER_DOWN);
      wait_power(LANES_OFF, "lanes off");
      configure(2);
      offer_step(2, SHAPE_NORMAL, 1'b1);
      start_step(2, SHAPE_NORMAL);
      reg_write(REG_HIDDEN, 32'(case_hidden[2] == 512 ? 256 : 512));
      reg_write(REG_ENGINE, 32'(case_engine[2] ^ 1));
      reg_write(REG_ROWS, 32'(case_rows[2] + 1));
      wait_status(ST_BUSY | ST_PHASE, ST_BUSY | phase_bits(STEP_POWER_WAIT), 400, "START waits for power");
      wait_packets(res_packets + 1, step_limit(2), "step configured before the power wait");
      wait_idle("step configured before the power wait");
      reg_expect(REG_ENGINE, 32'(case_engine[2] ^ 1), "ENGINE takes a write during a step");
      check_counts("configuration written in the power wait");

      // Power-down commands in each phase
      reg_write(REG_CTRL, CMD_POWER_DOWN);
      step_with_power_down(0, STEP_POWER_WAIT, "power-down in the power wait");
      step_with_power_down(0, STEP_LOAD, "power-down in load");
      step_with_power_down(0, STEP_COMPUTE, "power-down in compute");
      step_with_power_down(1, STEP_MERGE, "power-down in merge");
      step_with_power_down(0, STEP_EMIT, "power-down in emit");
      step_with_power_down(2, STEP_DISCARD, "power-down in discard");

      // Automatic power-down after PWR_IDLE x 256 idle cycles
      reg_write(REG_PWR_IDLE, 32'd2);
      falls = request_falls;
      run_step(1);
      for (int i = 0; i < 3000 && request_falls == falls; i++) @(posedge core_clk);
      idle_cycles = request_fall_cycle - res_last_cycle;
      if (request_falls == falls || idle_cycles < 506 || idle_cycles > 512 + 64 + 16) begin
        fail($sformatf("automatic power-down %0d core cycles after the last result beat, 512 to 592 expected",
                       idle_cycles));
      end else begin
        note($sformatf("automatic power-down %0d core cycles after the last result beat", idle_cycles));
      end
      reg_write(REG_PWR_IDLE, 32'd0);
      wait_power(LANES_OFF, "automatic power-down");

      // A PWR_IDLE limit below the idle time already counted powers down at once
      reg_write(REG_CTRL, CMD_POWER_UP);
      wait_power(LANES_ON, "power-up");
      wait_core(700);
      falls = request_falls;
      reg_write(REG_PWR_IDLE, 32'd2);
      idle_cycles = last_access_core_cycle;
      for (int i = 0; i < 2000 && request_falls == falls; i++) @(posedge core_clk);
      if (request_falls == falls || request_fall_cycle - idle_cycles > 64 + 40) begin
        fail($sformatf("PWR_IDLE written below the idle time: request fell %0d core cycles after the write",
                       request_fall_cycle - idle_cycles));
      end else begin
        note($sformatf("PWR_IDLE written below the idle time: power-down %0d core cycles after the write",
                       request_fall_cycle - idle_cycles));
      end
      reg_write(REG_PWR_IDLE, 32'd0);
      wait_power(LANES_OFF, "power-down after the PWR_IDLE write");

      // POWER_DOWN while powering up with no step: the power-up completes, then the lanes power down
      rises = request_rises;
      falls = request_falls;
      reg_write(REG_CTRL, CMD_POWER_UP);
      wait_power(LANES_RISING, "powering up");
      reg_write(REG_CTRL, CMD_POWER_DOWN);
      wait_power(LANES_OFF, "power-down after the power-up");
      if (request_rises != rises + 1 || request_falls != falls + 1) begin
        fail("POWER_DOWN while powering up did not give one full power cycle");
      end else begin
        note("POWER_DOWN while powering up: the power-up completes, then the power-down");
      end

      // POWER_UP after a POWER_DOWN that a step holds: the later command wins
      configure(0);
      offer_step(0, SHAPE_NORMAL, 1'b1);
      res_hold = 1'b1;
      start_step(0, SHAPE_NORMAL);
      wait_status(ST_EMIT | ST_BUSY, ST_EMIT, 20000, "results held");
      reg_write(REG_CTRL, CMD_POWER_DOWN);
      reg_write(REG_CTRL, CMD_POWER_UP);
      falls = request_falls;
      res_hold = 1'b0;
      wait_packets(res_packets + 1, step_limit(0), "step holding a POWER_DOWN");
      wait_core(1500);
      if (request_falls != falls || pwr_lane_req !== 1'b1) begin
        fail("a held POWER_DOWN acted although a POWER_UP followed it");
      end
      wait_status(ST_POWER | ST_BUSY | ST_EMIT, power_bits(LANES_ON), 400, "lanes stay on");
      note("POWER_UP after a held POWER_DOWN: the lanes stay on");

      // Scan mode holds the request high. The engine is then reset before scan mode ends, as the
      // integration notes require, and must come back with the lanes powering down. The interrupt is
      // raised first, because a fabric reset in scan mode comes straight from its pin and must clear it.
      reg_write(REG_CTRL, CMD_POWER_DOWN);
      wait_power(LANES_OFF, "lanes off before scan mode");
      reg_write(REG_IRQ_ENABLE, 32'h2);
      reg_write(REG_CTRL, CMD_POWER_UP | CMD_POWER_DOWN);
      wait_fabric(4);
      if (irq !== 1'b1) begin
        fail("irq low with ERROR.COMMAND set and enabled");
      end
      set_pin(PIN_SCAN_MODE, 1'b1, 0.2);
      #1.0;
      if (pwr_lane_req !== 1'b1) begin
        fail("pwr_lane_req not held high in scan mode");
      end
      for (int i = 0; i < 2000 && pwr_lane_good !== 1'b1; i++) @(posedge fabric_clk);
      wait_fabric(10);
      post_pin(PIN_CORE_RESET, 1'b0, 0.3);
      set_pin(PIN_FABRIC_RESET, 1'b0, 0.0);
      wait_fabric(2);
      if (irq !== 1'b0) begin
        fail("irq not cleared two fabric cycles into a fabric reset in scan mode");
      end
      wait_fabric(18);
      if (pwr_lane_req !== 1'b1) begin
        fail("pwr_lane_req fell in scan mode");
      end
      set_pin(PIN_SCAN_MODE, 1'b0, 0.2);
      wait_fabric(4);
      set_pin(PIN_FABRIC_RESET, 1'b1, 0.3);
      wait_core(3);
      set_pin(PIN_CORE_RESET, 1'b1, 0.1);
      off_min_cycles = 64;
      wait_status(ST_CORE_RESET, 32'h0, 400, "core leaves reset after scan mode");
      wait_power(LANES_OFF, "lanes power down after scan mode");
      note("scan mode holds pwr_lane_req high, and the lanes power down after it");

      run_step(1);
      check_counts("power states");
    endtask

    // Power-good falling in compute, load, emit and idle

    task test_power_loss();
      logic [31:0] rdata;
      load_case(0, "two_steps", 0);
      load_case(1, "two_steps", 1);
      load_case(2, "basic", 0);

      // In the middle of compute, with the next step's packet and weights already offered
      configure(0);
      offer_step(0, SHAPE_NORMAL, 1'b0);
      offer_step(1, SHAPE_NORMAL, 1'b1);
      start_step(0, SHAPE_NORMAL);
      wait_taken(case_w_beats[0] / 2, step_limit(0), "power loss in compute");
      power_loss();
      wait_status(ST_BUSY, 32'h0, 20000, "step ends after the power loss");
      regulator_recovers();
      check_counts("power loss in compute");
      expect_error_bits(ERR_POWER_LOSS, "power loss in compute");
      configure(1);
      start_step(1, SHAPE_NORMAL);
      wait_packets(res_packets + 1, step_limit(1), "step after the power loss");
      wait_idle("step after the power loss");
      check_counts("clean step after the power loss");

      // In load, with the rest of the packet discarded
      configure(2);
      offer_step(2, SHAPE_NORMAL, 1'b0);
      offer_step(0, SHAPE_NORMAL, 1'b1);
      hs_budget = 5;
      start_step(2, SHAPE_NORMAL);
      wait_status(ST_PHASE, phase_bits(STEP_LOAD), 20000, "load");
      wait_core(30);
      power_loss();
      wait_core(30);
      hs_budget = -1;
      wait_status(ST_BUSY, 32'h0, 20000, "step ends after the power loss in load");
      regulator_recovers();
      check_counts("power loss in load");
      expect_error_bits(ERR_POWER_LOSS, "power loss in load");
      configure(0);
      start_step(0, SHAPE_NORMAL);
      wait_packets(res_packets + 1, step_limit(0), "step after the power loss in load");
      wait_idle("step after the power loss in load");

      // In emit under result back-pressure, where the packet still completes
      reg_write(REG_IRQ_STATUS, 32'h3);
      configure(1);
      offer_step(1, SHAPE_NORMAL, 1'b1);
      res_hold = 1'b1;
      start_step(1, SHAPE_NORMAL);
      wait_status(ST_EMIT | ST_BUSY, ST_EMIT, 20000, "emit");
      wait_core(5);
      power_loss();
      wait_core(200);
      res_random = 1'b1;
      res_hold = 1'b0;
      wait_packets(res_packets + 1, step_limit(1), "results after a power loss in emit");
      res_random = 1'b0;
      regulator_recovers();
      wait_idle("power loss in emit");
      expect_error_bits(ERR_POWER_LOSS, "power loss in emit");
      reg_read(REG_IRQ_STATUS, rdata);
      if (rdata[0] !== 1'b1) begin
        fail("IRQ_STATUS.DONE not set by the step that lost power in emit");
      end
      reg_write(REG_IRQ_STATUS, 32'h3);

      // While the next step's merge waits behind held results: they still complete, the next step is aborted
      wait_power(LANES_OFF, "lanes off after the power loss");
      reg_write(REG_IRQ_STATUS, 32'h3);
      configure(1);
      offer_step(1, SHAPE_NORMAL, 1'b1);
      res_hold = 1'b1;
      start_step(1, SHAPE_NORMAL);
      wait_status(ST_EMIT | ST_BUSY, ST_EMIT, 20000, "results held");
      configure(2);
      offer_step(2, SHAPE_NORMAL, 1'b0);
      start_step(2, SHAPE_NORMAL);
      wait_status(ST_BUSY | ST_PHASE, ST_BUSY | phase_bits(STEP_MERGE), 20000, "merge waits for the results");
      power_loss();
      wait_status(ST_BUSY, 32'h0, 20000, "waiting step aborted by the power loss");
      res_hold = 1'b0;
      wait_packets(res_packets + 1, step_limit(1), "results completed after the power loss");
      regulator_recovers();
      wait_idle("power loss with a merge waiting");
      check_counts("power loss with a merge waiting");
      expect_error_bits(ERR_POWER_LOSS, "power loss with a merge waiting");
      reg_read(REG_IRQ_STATUS, rdata);
      if (rdata[0] !== 1'b1) begin
        fail("IRQ_STATUS.DONE not set by the step that emitted through the power loss");
      end
      reg_write(REG_IRQ_STATUS, 32'h3);

      // During power-up, after power-good rose and before the lanes are on. The engine specification
      // lets the step wait and power up again, the interface document aborts it with POWER_LOSS, so
      // either is taken, each checked in full.
      wait_power(LANES_OFF, "lanes off before the power-up");
      configure(0);
      offer_step(0, SHAPE_NORMAL, 1'b1);
      start_step(0, SHAPE_NORMAL);
      for (int i = 0; i < 20000 && pwr_lane_good !== 1'b1; i++) #0.5;
      #6.0;
      power_loss();
      regulator_recovers();
      wait_status(ST_BUSY, 32'h0, 20000, "step after a power loss in power-up");
      wait_core(2000);
      reg_read(REG_ERROR, rdata);
      if (res_expect.size() == 0) begin
        note($sformatf("power loss in power-up: the step powered up again and completed, ERROR %08h", rdata));
      end else if (rdata[1] === 1'b1) begin
        res_expect.delete();
        res_label.delete();
        note("power loss in power-up: the step was aborted with POWER_LOSS");
      end else begin
        fail("power loss in power-up: the step neither completed nor ended with POWER_LOSS");
      end
      reg_write(REG_ERROR, ERR_ALL);
      wait_idle("after a power loss in power-up");
      check_counts("power loss in power-up");

      // While on and idle
      reg_write(REG_CTRL, CMD_POWER_UP);
      wait_power(LANES_ON, "lanes on");
      power_loss();
      regulator_recovers();
      wait_power(LANES_OFF, "lanes off after a power loss while idle");
      expect_error_bits(ERR_POWER_LOSS, "power loss while idle");

      run_step(2);
      check_counts("power loss");
    endtask

    // Power-good dips of one core cycle, swept from the end of compute into emit

    int dip_last_aborted = 0;
    int dip_first_completed = 0;
    int dip_aborts = 0;
    int dip_completions = 0;
    int dip_end_bound = 0;
    int dip_end_latest = 0;

    // Runs one step of slot 0 whose power-good dip is sampled offset core cycles after the edge that
    // takes the step's last weight beat, then a clean step. Weights are offered every cycle, so the last
    // beat's edge is known from the first.
    task good_dip_step(input int offset);
      string what;
      int packets;
      int accepted;
      int dips;
      int predicted;
      int waited;
      bit completed;
      logic [31:0] status;
      logic [31:0] error_bits;
      logic [31:0] irq_bits;
      what = $sformatf("power-good dip %0d cycles after the last weight beat", offset);
      reg_write(REG_IRQ_STATUS, 32'h1);
      packets = res_packets;
      accepted = w_accepted;
      dips = good_dips;
`ifdef GOOD_PULSE_LANE7
      offer_step(0, SHAPE_NORMAL, 1'b1);
`else
      offer_step(0, SHAPE_NORMAL, offset > 0);
`endif
      start_step(0, SHAPE_NORMAL);
      waited = 0;
      while (w_accepted == accepted && waited < step_limit(0)) begin
        @(posedge core_clk);
        waited++;
      end
      if (w_accepted == accepted) begin
        fail({what, ": no weight beat taken"});
        finish_run();
      end
      predicted = w_stream_first_cycle + WEIGHT_SPACING * (case_w_beats[0] - 1);
      good_dip_cycle = predicted + offset;
      if (good_dip_cycle <= core_cycle + 1) begin
        fail($sformatf("%s: core cycle %0d already passed", what, good_dip_cycle));
        finish_run();
      end
      while (good_dips == dips) begin
        @(posedge core_clk);
      end
      if (offset > 0 && w_last_cycle != predicted) begin
        fail($sformatf("%s: last weight beat in core cycle %0d, %0d expected at the full rate", what, w_last_cycle,
                       predicted));
      end

      // The step must end by the bound whatever the dip hit
      reg_read(REG_STATUS, status);
      while ((status & (ST_BUSY | ST_EMIT | ST_PHASE)) != 32'h0
             && core_cycle - (predicted + offset) < dip_end_bound) begin
        reg_read(REG_STATUS, status);
      end
      if ((status & (ST_BUSY | ST_EMIT | ST_PHASE)) != 32'h0) begin
        fail($sformatf("%s: STATUS %08h %0d core cycles after the dip, the step has not ended (bound %0d)", what,
                       status, core_cycle - (predicted + offset), dip_end_bound));
        finish_run();
      end
      dip_end_latest = (core_cycle - (predicted + offset) > dip_end_latest) ? core_cycle - (predicted + offset)
                                                                             : dip_end_latest;

      // Either aborted with no beat, or all 36 beats and DONE. ERROR and DONE lag STATUS by up to the
      // crossing's 16 fabric cycles.
      wait_fabric(20);
      completed = res_packets > packets;
      reg_read(REG_ERROR, error_bits);
      reg_read(REG_IRQ_STATUS, irq_bits);
`ifdef GOOD_PULSE_LANE7
      if (error_bits != ERR_POWER_LOSS && !(completed && error_bits == 32'h0)) begin
        fail($sformatf("%s: ERROR %08h, POWER_LOSS or a clean step expected", what, error_bits));
      end
`else
      if (error_bits != ERR_POWER_LOSS) begin
        fail($sformatf("%s: ERROR %08h, POWER_LOSS alone expected", what, error_bits));
      end
`endif
      if (completed) begin
        if (irq_bits[0] !== 1'b1) begin
          fail({what, ": all 36 beats sent but IRQ_STATUS.DONE clear"});
        end
        if (dip_completions == 0) begin
          dip_first_completed = offset;
        end
        dip_completions++;
      end else begin
        if (irq_bits[0] !== 1'b0 || res_beat != 0) begin
          fail($sformatf("%s: aborted step sent %0d beats, IRQ_STATUS %08h", what, res_beat, irq_bits));
        end
        if (dip_completions > 0) begin
          fail($sformatf("%s: aborted, although the dip %0d cycles after the last weight beat left the step whole",
                         what, dip_first_completed));
        end
        if (res_expect.size() > 0) begin
          void'(res_expect.pop_back());
          void'(res_label.pop_back());
        end
        dip_last_aborted = offset;
        dip_aborts++;
      end
      reg_write(REG_ERROR, ERR_ALL);
      if (error_bits[1]) begin
        regulator_recovers();
      end

      // The next step runs in full once the lanes are back
      offer_step(0, SHAPE_NORMAL, 1'b1);
      start_step(0, SHAPE_NORMAL);
      wait_packets(res_packets + 1, step_limit(0), {what, ": next step"});
      wait_idle({what, ": next step"});
    endtask

    task test_power_good_pulse();
      int reach;
      int stride = 9;
      load_case(0, "abort", 1);
      if (case_hidden[0] != 256 || case_rows[0] != 2) begin
        fail($sformatf("%s: H %0d, %0d rows, the dips need H 256 and 2 rows", case_label[0], case_hidden[0],
                       case_rows[0]));
        finish_run();
      end
      configure(0);

      // A clean step gives the reach of the merge at the ports: the first result beat
      offer_step(0, SHAPE_NORMAL, 1'b1);
      start_step(0, SHAPE_NORMAL);
      wait_packets(res_packets + 1, step_limit(0), "step before the dips");
      wait_idle("step before the dips");
      reach = res_first_cycle - w_last_cycle;
      if (reach > FIRST_RESULT_REACH) begin
        fail($sformatf("first result beat %0d core cycles after the last weight beat, at most %0d expected", reach,
                       FIRST_RESULT_REACH));
      end
      dip_end_bound = reach + RESULT_BEATS + STATUS_LAG_CYCLES;
      note($sformatf("first result beat %0d core cycles after the last weight beat, steps must end %0d after a dip",
                     reach, dip_end_bound));

      // Each dip costs a power cycle, so by default the sweep takes every ninth cycle, which still puts
      // eight dips into the merge's 72 cycles. +dip_stride=1 sweeps every cycle.
      void'($value$plusargs("dip_stride=%d", stride));
      if (stride < 1) begin
        fail($sformatf("dip_stride %0d", stride));
        finish_run();
      end
      for (int offset = -GOOD_DIP_LEAD; offset <= reach + GOOD_DIP_TRAIL; offset += stride) begin
        good_dip_step(offset);
      end
`ifndef GOOD_PULSE_LANE7
      if (dip_completions == 0 || dip_last_aborted < 1) begin
        fail($sformatf("%0d dips aborted the step up to %0d cycles after the last weight beat, %0d left it whole",
                       dip_aborts, dip_last_aborted, dip_completions));
      end
`endif
      note({$sformatf("power-good dips every %0d cycles from %0d to %0d after the last weight beat: ", stride,
                      -GOOD_DIP_LEAD, reach + GOOD_DIP_TRAIL),
            $sformatf("%0d aborted up to %0d, %0d whole from %0d, idle at most %0d cycles after a dip", dip_aborts,
                      dip_last_aborted, dip_completions, dip_first_completed, dip_end_latest)});
      reg_expect(REG_ERROR, 32'h0, "no error after the clean steps");
      check_counts("power-good dips");
    endtask

    // Early and missing hs_tlast

    task test_tlast();
      load_case(0, "abort", 0);
      load_case(1, "abort", 1);

      configure(0);
      offer_step(0, SHAPE_EARLY_LAST, 1'b0);
      offer_step(1, SHAPE_NORMAL, 1'b1);
      start_step(0, SHAPE_EARLY_LAST);
      wait_status(ST_BUSY, 32'h0, 20000, "early hs_tlast");
      check_counts("early hs_tlast");
      expect_error_bits(ERR_HS_TLAST, "early hs_tlast");
      configure(1);
      start_step(1, SHAPE_NORMAL);
      wait_packets(res_packets + 1, step_limit(1), "step after an early hs_tlast");
      wait_idle("step after an early hs_tlast");

      configure(0);
      offer_step(0, SHAPE_LATE_LAST, 1'b0);
      offer_step(1, SHAPE_NORMAL, 1'b1);
      start_step(0, SHAPE_LATE_LAST);
      wait_status(ST_BUSY, 32'h0, 20000, "missing hs_tlast");
      check_counts("missing hs_tlast");
      expect_error_bits(ERR_HS_TLAST, "missing hs_tlast");
      configure(1);
      start_step(1, SHAPE_NORMAL);
      wait_packets(res_packets + 1, step_limit(1), "step after a missing hs_tlast");
      wait_idle("step after a missing hs_tlast");
      check_counts("hs_tlast");
      reg_expect(REG_ERROR, 32'h0, "no error after the clean steps");
    endtask

    // Result back-pressure, and a step started while the previous one emits

    task test_backpressure();
      load_case(0, "two_steps", 0);
      load_case(1, "rising", 0);
      load_case(2, "scales", 0);
      res_random = 1'b1;
      hs_gaps = 1'b1;
      w_gaps = 1'b1;
      run_step(0);

      hs_gaps = 1'b0;
      w_gaps = 1'b0;
      res_hold = 1'b1;
      configure(1);
      offer_step(1, SHAPE_NORMAL, 1'b1);
      start_step(1, SHAPE_NORMAL);
      wait_status(ST_EMIT | ST_BUSY, ST_EMIT, 20000, "first step emitting");
      configure(2);
      offer_step(2, SHAPE_NORMAL, 1'b1);
      start_step(2, SHAPE_NORMAL);
      wait_status(ST_BUSY | ST_PHASE, ST_BUSY | phase_bits(STEP_MERGE), 20000,
                  "second step's merge waits for the results");
      wait_core(100);
      if (res_packets != 1) begin
        fail("result packet completed while res_tready was held low");
      end
      res_hold = 1'b0;
      wait_packets(3, step_limit(1) + step_limit(2), "results of both steps");
      wait_idle("back-pressure");
      reg_expect(REG_ERROR, 32'h0, "START while only EMIT is set is accepted");
      check_counts("back-pressure");
    endtask

    // Register map, commands, errors and the interrupt

    task test_registers();
      logic [31:0] rdata;
      bit error;
      bit aborted;
      int cycles;
      int rises;
      logic [11:0] unmapped[5] = '{12'h034, 12'h038, 12'h0FC, 12'h400, 12'hFFC};
      int illegal_hidden[6] = '{224, 4128, 300, 256, 256, 224};
      int illegal_rows[6] = '{1, 1, 1, 0, 1025, 0};

      reg_expect(REG_ID, ENGINE_ID, "ID");
      reg_expect(REG_CTRL, 32'h0, "CTRL reads 0");
      reg_expect(REG_HIDDEN, 32'h1000, "HIDDEN reset");
      reg_expect(REG_ROWS, 32'h400, "ROWS reset");
      reg_expect(REG_ENGINE, 32'h0, "ENGINE reset");
      reg_expect(REG_PWR_IDLE, 32'h0, "PWR_IDLE reset");
      reg_expect(REG_PWR_OFF_MIN, 32'h40, "PWR_OFF_MIN reset");
      reg_expect(REG_STATUS, 32'h0, "STATUS reset");
      reg_expect(REG_ERROR, 32'h0, "ERROR reset");
      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
      reg_expect(REG_STEP_COUNT, 32'h0, "STEP_COUNT reset");
      reg_expect(REG_CYCLE_COUNT, 32'h0, "CYCLE_COUNT reset");
      note("identification and reset values");

      // Address bits 1:0 and transfer size are ignored
      register_access(1'b0, REG_ID | 12'h3, 32'h0, SIZE_BYTE, 1'b0, 1'b1, ENGINE_ID, "byte read of ID", rdata);
      register_access(1'b1, REG_HIDDEN | 12'h2, 32'h200, SIZE_BYTE, 1'b0, 1'b0, 32'h0, "byte write", rdata);
      reg_expect(REG_HIDDEN, 32'h200, "byte write to HIDDEN writes the word");

      // Field widths
      reg_write(REG_HIDDEN, 32'hFFFF_FFFF);
      reg_expect(REG_HIDDEN, 32'h1FFF, "HIDDEN field");
      reg_write(REG_ROWS, 32'hFFFF_FFFF);
      reg_expect(REG_ROWS, 32'h7FF, "ROWS field");
      reg_write(REG_ENGINE, 32'hFFFF_FFFF);
      reg_expect(REG_ENGINE, 32'hF, "ENGINE field");
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE field");
      reg_write(REG_PWR_IDLE, 32'hFFFF_FFFF);
      reg_expect(REG_PWR_IDLE, 32'hFFFF, "PWR_IDLE field");
      reg_write(REG_PWR_OFF_MIN, 32'hFFFF_FFFF);
      reg_expect(REG_PWR_OFF_MIN, 32'hFFFF, "PWR_OFF_MIN field");
      reg_write(REG_HIDDEN, 32'h0);
      reg_expect(REG_HIDDEN, 32'h0, "HIDDEN cleared");
      reg_write(REG_ROWS, 32'h0);
      reg_expect(REG_ROWS, 32'h0, "ROWS cleared");
      reg_write(REG_ENGINE, 32'h0);
      reg_expect(REG_ENGINE, 32'h0, "ENGINE cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_write(REG_PWR_IDLE, 32'h0);
      reg_expect(REG_PWR_IDLE, 32'h0, "PWR_IDLE cleared");
      reg_write(REG_PWR_OFF_MIN, 32'd64);
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with nothing to report");
      if (irq !== 1'b0) begin
        fail("irq high with IRQ_STATUS clear");
      end
      note("read and write fields");

      // Read-only and unmapped offsets
      reg_write(REG_ID, 32'h0);
      reg_expect(REG_ID, ENGINE_ID, "ID ignores writes");
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h0, "STATUS ignores writes");
      reg_write(REG_STEP_COUNT, 32'hFFFF_FFFF);
      reg_expect(REG_STEP_COUNT, 32'h0, "STEP_COUNT ignores writes");
      reg_write(REG_CYCLE_COUNT, 32'hFFFF_FFFF);
      reg_expect(REG_CYCLE_COUNT, 32'h0, "CYCLE_COUNT ignores writes");
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS write with nothing set");
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_expect(unmapped[i], 32'h0, "unmapped offset");
      end
      ahb_wait(ahb_post(1'b1, 1'b0, 1'b0, REG_ID, 32'h0, SIZE_WORD, 0), rdata, error, aborted, cycles);
      if (error || cycles != 1) begin
        fail("IDLE transfer did not get a zero-wait OKAY");
      end
      note("read-only, unmapped and IDLE transfers");

      // Commands
      rises = request_rises;
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_CTRL, 32'h8);
      wait_fabric(40);
      reg_expect(REG_ERROR, 32'h0, "CTRL write with no command bit");
      reg_write(REG_CTRL, CMD_START | CMD_POWER_UP);
      reg_expect(REG_ERROR, ERR_COMMAND, "CTRL write with two bits");
      reg_write(REG_HIDDEN, 32'h100);
      reg_write(REG_ROWS, 32'h1);
      reg_write(REG_CTRL, CMD_POWER_UP | CMD_POWER_DOWN);
      reg_write(REG_CTRL, 32'h7);
      reg_write(REG_ERROR, 32'h0);
      reg_expect(REG_ERROR, ERR_COMMAND, "writing 0 to ERROR clears nothing");
      expect_error_bits(ERR_COMMAND, "CTRL writes with two and three bits");
      wait_fabric(200);
      reg_expect(REG_STATUS, 32'h0, "commands with several bits do nothing");
      if (request_rises != rises) begin
        fail("a CTRL write with several bits powered the lanes up");
      end
      note("CTRL writes with none or several command bits");

      // Illegal configurations
      foreach (illegal_hidden[i]) begin
        reg_write(REG_HIDDEN, 32'(illegal_hidden[i]));
        reg_write(REG_ROWS, 32'(illegal_rows[i]));
        reg_write(REG_CTRL, CMD_START);
        reg_expect(REG_STATUS, 32'h0, "START with an illegal configuration");
        reg_expect(REG_ERROR, ERR_CONFIG, $sformatf("H %0d rows %0d", illegal_hidden[i], illegal_rows[i]));
        reg_write(REG_ERROR, ERR_CONFIG);
      end
      reg_write(REG_ERROR, ERR_CONFIG | ERR_COMMAND);
      reg_write(REG_CTRL, 32'h3);
      reg_write(REG_HIDDEN, 32'd100);
      reg_write(REG_CTRL, CMD_START);
      reg_write(REG_ERROR, ERR_COMMAND);
      reg_expect(REG_ERROR, ERR_CONFIG, "W1C clears only the bits written");
      reg_write(REG_ERROR, ERR_ALL);
      wait_fabric(200);
      if (request_rises != rises) begin
        fail("a rejected START powered the lanes up");
      end
      note("illegal configurations rejected");

      // A step with the interrupt, and START while busy
      load_case(0, "one_row", 0);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      configure(0);
      offer_step(0, SHAPE_NORMAL, 1'b1);
      write_start(32'hFFFF_FFF8 | CMD_START);
      commit_step(0, SHAPE_NORMAL);
      wait_status(ST_BUSY | ST_PHASE, ST_BUSY | phase_bits(STEP_POWER_WAIT), 200, "STATUS in the power wait");
      reg_write(REG_CTRL, CMD_START);
      reg_expect(REG_ERROR, ERR_BUSY, "START while busy");
      if (irq !== 1'b0) begin
        fail("irq high before the step is done");
      end
      wait_packets(1, step_limit(0), "step with the interrupt");
      wait_idle("step with the interrupt");
      wait_fabric(4);
      reg_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after a step and an error");
      if (irq !== 1'b1) begin
        fail("irq low with IRQ_STATUS.DONE and IRQ_ENABLE.DONE set");
      end
      reg_expect(REG_STEP_COUNT, 32'd1, "STEP_COUNT after one step");
      check_cycle_count(rdata);
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS.DONE cleared");
      wait_fabric(2);
      if (irq !== 1'b0) begin
        fail("irq high after DONE was cleared");
      end
      reg_write(REG_IRQ_ENABLE, 32'h2);
      wait_fabric(2);
      if (irq !== 1'b1) begin
        fail("irq low with ERROR set and enabled");
      end
      reg_write(REG_IRQ_STATUS, 32'h2);
      reg_expect(REG_ERROR, ERR_BUSY, "ERROR.BUSY still set");
      reg_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS.ERROR follows ERROR, not writes");
      reg_write(REG_ERROR, ERR_BUSY);
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS.ERROR clears with ERROR");
      wait_fabric(2);
      if (irq !== 1'b0) begin
        fail("irq high after ERROR was cleared");
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);
      check_counts("step with the interrupt");
      note("interrupt, STATUS, STEP_COUNT and CYCLE_COUNT");

      // Core registers while only the core is in reset
      reg_write(REG_PWR_OFF_MIN, 32'd300);
      set_pin(PIN_CORE_RESET, 1'b0, 0.41);
      wait_fabric(20);
      reg_expect(REG_STATUS, ST_CORE_RESET, "STATUS in a core reset");
      reg_expect_error(1'b1, REG_CTRL, "CTRL in a core reset");
      reg_expect_error(1'b0, REG_CTRL, "CTRL in a core reset");
      reg_expect_error(1'b1, REG_PWR_IDLE, "PWR_IDLE in a core reset");
      reg_expect_error(1'b0, REG_PWR_IDLE, "PWR_IDLE in a core reset");
      reg_expect_error(1'b1, REG_PWR_OFF_MIN, "PWR_OFF_MIN in a core reset");
      reg_expect_error(1'b0, REG_PWR_OFF_MIN, "PWR_OFF_MIN in a core reset");
      reg_expect_error(1'b0, REG_STEP_COUNT, "STEP_COUNT in a core reset");
      reg_expect_error(1'b0, REG_CYCLE_COUNT, "CYCLE_COUNT in a core reset");
      reg_expect(REG_ID, ENGINE_ID, "ID in a core reset");
      reg_write(REG_HIDDEN, 32'h100);
      reg_expect(REG_HIDDEN, 32'h100, "HIDDEN in a core reset");
      reg_expect(REG_ERROR, 32'h0, "ERROR in a core reset");
      set_pin(PIN_CORE_RESET, 1'b1, 0.17);
      wait_status(ST_CORE_RESET, 32'h0, 400, "core leaves reset");
      reg_expect(REG_STEP_COUNT, 32'h0, "STEP_COUNT after a core reset");
      reg_expect(REG_PWR_OFF_MIN, 32'd300, "PWR_OFF_MIN kept across a core reset");
      reg_expect(REG_PWR_IDLE, 32'd0, "PWR_IDLE kept across a core reset");
      note("core registers answer ERROR while only the core is in reset");

      // The resent minimum off time holds between a power-down and a power-up
      off_min_cycles = 300;
      reg_write(REG_CTRL, CMD_POWER_UP);
      wait_power(LANES_ON, "power-up");
      rises = request_rises;
      reg_write(REG_CTRL, CMD_POWER_DOWN);
      reg_write(REG_CTRL, CMD_POWER_UP);
      for (int i = 0; i < 4000 && request_rises == rises; i++) @(posedge core_clk);
      wait_power(LANES_ON, "power-up after a power-down");
      if (request_rises != rises + 1 || request_falls == 0) begin
        fail("POWER_UP while powering down did not power the lanes up again");
      end
      reg_write(REG_CTRL, CMD_POWER_DOWN);
      wait_power(LANES_OFF, "power-down");
      note("POWER_UP during a power-down waits for the minimum off time");
    endtask

    // START with an illegal H while a step runs sets CONFIG and BUSY, and the step keeps its own H

    task test_start_faults();
      logic [31:0] status;
      logic [31:0] steps;
      int errors_before;
      errors_before = errors;
      load_case(0, "ranks", 0);
      load_case(1, "one_row", 0);
      reg_read(REG_STEP_COUNT, steps);
      configure(0);
      offer_step(0, SHAPE_NORMAL, 1'b1);
      w_budget = case_w_beats[0] / 2;
      start_step(0, SHAPE_NORMAL);
      wait_taken(w_committed - case_w_beats[0] / 2, step_limit(0), "step before the faulty START");
      reg_read(REG_STATUS, status);
      if ((status & (ST_BUSY | ST_PHASE)) != (ST_BUSY | phase_bits(STEP_COMPUTE))) begin
        fail($sformatf("STATUS %08h with half the weights taken, BUSY in compute expected", status));
      end

      reg_write(REG_HIDDEN, 32'd100);
      reg_write(REG_CTRL, CMD_START);
      reg_expect(REG_ERROR, ERR_CONFIG | ERR_BUSY, "START with H 100 while busy");
      wait_fabric(40);
      reg_expect(REG_ERROR, ERR_CONFIG | ERR_BUSY, "START with H 100 while busy, 40 fabric cycles later");
      reg_expect(REG_HIDDEN, 32'd100, "HIDDEN written while busy");
      reg_read(REG_STATUS, status);
      if ((status & ST_BUSY) == 32'h0) begin
        fail($sformatf("STATUS %08h after the rejected START, the held step must still be busy", status));
      end

      w_budget = -1;
      wait_packets(res_packets + 1, step_limit(0), "step across the faulty START");
      wait_idle("step across the faulty START");
      check_counts("faulty START while busy");
      reg_expect(REG_STEP_COUNT, steps + 1, "STEP_COUNT after the step across the faulty START");
      expect_error_bits(ERR_CONFIG | ERR_BUSY, "START with H 100 while busy, after the step");
      reg_expect(REG_ERROR, 32'h0, "ERROR cleared");
      reg_read(REG_STATUS, status);
      if ((status & (ST_BUSY | ST_EMIT | ST_PHASE)) != 32'h0) begin
        fail($sformatf("STATUS %08h after ERROR was cleared, idle expected", status));
      end
      run_step(1);
      reg_expect(REG_ERROR, 32'h0, "legal step after the faulty START");
      check_counts("after the faulty START");
      if (errors == errors_before) begin
        note("START with H 100 while busy: ERROR CONFIG and BUSY, the running step completes with its own H");
      end
    endtask

    // Steps from the model that need nothing but matching results

    task test_cases(input string name);
      run_case(name);
      reg_expect(REG_ERROR, 32'h0, {name, ": no error"});
    endtask

    task test_ties_nonfinite();
      run_case("ties");
      reg_expect(REG_ERROR, 32'h0, "ties: no error");
      run_case("nonfinite");
      reg_expect(REG_ERROR, ERR_NONFINITE, "nonfinite: ERROR.NONFINITE");
      reg_write(REG_ERROR, ERR_ALL);

      // Each lane's non-finite flag alone
      for (int step = 0; case_step_exists("lone_nonfinite", step); step++) begin
        load_case(step % SLOTS, "lone_nonfinite", step);
        run_step(step % SLOTS);
        expect_error_bits(ERR_NONFINITE, $sformatf("non-finite row in lane %0d alone", step));
      end
      check_counts("lone_nonfinite");
    endtask

    task run();
      void'($value$plusargs("test=%s", test_name));
      $display("test %s, core clock %0.3f ns", test_name, core_period_ns);
      power_on_reset();

      if (test_name == "workload") begin
        test_workload();
      end else if (test_name == "resets") begin
        test_resets();
      end else if (test_name == "power_states") begin
        test_power_states();
      end else if (test_name == "power_loss") begin
        test_power_loss();
      end else if (test_name == "tlast") begin
        test_tlast();
      end else if (test_name == "backpressure") begin
        test_backpressure();
      end else if (test_name == "scales") begin
        test_cases("scales");
      end else if (test_name == "one_row") begin
        test_cases("one_row");
        test_cases("ln_entries");
        test_cases("scales");
      end else if (test_name == "rising") begin
        test_cases("rising");
        test_cases("ranks");
      end else if (test_name == "two_steps") begin
        test_cases("two_steps");
        test_cases("deep");
        test_cases("dominant");
      end else if (test_name == "registers") begin
        test_registers();
        test_start_faults();
      end else if (test_name == "start_faults") begin
        test_start_faults();
      end else if (test_name == "power_good_pulse") begin
        test_power_good_pulse();
      end else if (test_name == "ties_nonfinite") begin
        test_ties_nonfinite();
      end else begin
        fail({"unknown test ", test_name});
      end

      wait_core(20);
      if (res_expect.size() != 0) begin
        fail($sformatf("%0d expected result packets never came", res_expect.size()));
      end
      finish_run();
    endtask

  endclass

  EngineTests tests;

  initial begin
    tests = new;
    tests.run();
  end

endmodule
