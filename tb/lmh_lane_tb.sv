// Lane testbench for the chain and merge latencies, the model's merge frames and a sustained compute
module lmh_lane_tb;
  import lmh_pkg::*;

  localparam int CHAIN_WORDS_MAX = 4 * MAX_HIDDEN / 16;
  localparam int SLICES_MAX = 16384;
  localparam int WORKLOAD_HIDDEN = 1024;
  localparam int WORKLOAD_ROWS = 32;
  localparam int WORKLOAD_LANE = 5;
  localparam logic [31:0] WORKLOAD_WEIGHT_SEED = 32'h1234_5678;
  localparam logic [31:0] WORKLOAD_HIDDEN_SEED = 32'h0BAD_CAFE;
  localparam int WATCHDOG_CYCLES = 60000;

  // Clock and reset

  real period_ns = 0.833;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core clock period %0.3f ns", period_ns);
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Lane under test

  logic hs_in_valid = 1'b0;
  logic [1:0] hs_in_head = '0;
  logic [CHAIN_ADDR_BITS-1:0] hs_in_addr = '0;
  logic [CHAIN_BITS-1:0] hs_in_data = '0;
  logic hs_out_valid;
  logic [1:0] hs_out_head;
  logic [CHAIN_ADDR_BITS-1:0] hs_out_addr;
  logic [CHAIN_BITS-1:0] hs_out_data;
  logic mg_in_valid = 1'b0;
  logic mg_in_first = 1'b0;
  logic [MERGE_BITS-1:0] mg_in_data = '0;
  logic mg_out_valid;
  logic mg_out_first;
  logic [MERGE_BITS-1:0] mg_out_data;
  logic wt_valid = 1'b0;
  logic [SLICE_BITS-1:0] wt_data = '0;
  logic [7:0] wt_scale = '0;
  logic wt_scale_valid = 1'b0;
  logic ctl_start = 1'b0;
  logic [HIDDEN_BITS-1:0] ctl_hidden = HIDDEN_BITS'(256);
  logic [ROW_BITS-1:0] ctl_rows = ROW_BITS'(1);
  logic [2:0] ctl_lane = '0;
  logic sts_final;
  logic sts_nonfinite;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  lmh_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .hs_in_valid(hs_in_valid),
    .hs_in_head(hs_in_head),
    .hs_in_addr(hs_in_addr),
    .hs_in_data(hs_in_data),
    .hs_out_valid(hs_out_valid),
    .hs_out_head(hs_out_head),
    .hs_out_addr(hs_out_addr),
    .hs_out_data(hs_out_data),
    .mg_in_valid(mg_in_valid),
    .mg_in_first(mg_in_first),
    .mg_in_data(mg_in_data),
    .mg_out_valid(mg_out_valid),
    .mg_out_first(mg_out_first),
    .mg_out_data(mg_out_data),
    .wt_valid(wt_valid),
    .wt_data(wt_data),
    .wt_scale(wt_scale),
    .wt_scale_valid(wt_scale_valid),
    .ctl_start(ctl_start),
    .ctl_hidden(ctl_hidden),
    .ctl_rows(ctl_rows),
    .ctl_lane(ctl_lane),
    .sts_final(sts_final),
    .sts_nonfinite(sts_nonfinite),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reporting

  int errors = 0;
  string test_name = "merge";

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // Outputs known from reset on

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      if ($isunknown({hs_out_valid, hs_out_head, hs_out_addr, hs_out_data, mg_out_valid, mg_out_first,
                      mg_out_data, sts_final, sts_nonfinite})) begin
        fail("a lane output is unknown");
      end
    end
  end

  // Chain monitor. Every word must leave unchanged, in order, a fixed time after it entered.

  logic [CHAIN_BITS+CHAIN_ADDR_BITS+1:0] chain_sent[$];
  int chain_sent_cycle[$];
  int chain_out_count = 0;
  int hs_latency_worst = 0;

  always @(posedge clk) begin
    if (rst_n && hs_in_valid) begin
      chain_sent.push_back({hs_in_head, hs_in_addr, hs_in_data});
      chain_sent_cycle.push_back(cycle);
    end
    if (rst_n && hs_out_valid === 1'b1) begin
      if (chain_sent.size() == 0) begin
        fail("chain word on the east pins that never entered");
      end else begin
        automatic logic [CHAIN_BITS+CHAIN_ADDR_BITS+1:0] word = chain_sent.pop_front();
        automatic int latency = cycle - chain_sent_cycle.pop_front();
        if ({hs_out_head, hs_out_addr, hs_out_data} !== word) begin
          fail($sformatf("chain word %0d changed: head %0d addr %0d, expected head %0d addr %0d",
                         chain_out_count, hs_out_head, hs_out_addr, word[CHAIN_BITS+CHAIN_ADDR_BITS+1 -: 2],
                         word[CHAIN_BITS +: CHAIN_ADDR_BITS]));
        end
        if (latency != 2) begin
          fail($sformatf("chain word %0d took %0d cycles west to east, 2 expected", chain_out_count, latency));
        end
        if (latency > hs_latency_worst) begin
          hs_latency_worst = latency;
        end
      end
      chain_out_count++;
    end
  end

  // Merge monitor, with latency by slot and dense 40-word frames

  int merge_in_cycle[FRAME_WORDS];
  int merge_in_index = 0;
  int merge_out_index = 0;
  bit merge_out_open = 1'b0;
  int merge_frames = 0;
  int merge_latency_worst = 0;
  logic [MERGE_BITS-1:0] merge_out_word[FRAME_WORDS];

  always @(posedge clk) begin
    if (rst_n && mg_in_valid) begin
      if (mg_in_first) begin
        merge_in_index = 0;
      end
      if (merge_in_index < FRAME_WORDS) begin
        merge_in_cycle[merge_in_index] = cycle;
      end
      merge_in_index++;
    end
    if (rst_n) begin
      if (mg_out_valid === 1'b1 && mg_out_first === 1'b1) begin
        assert (!merge_out_open)
          else fail($sformatf("output frame restarted after %0d words", merge_out_index));
        merge_out_open = 1'b1;
        merge_out_index = 0;
      end
      if (merge_out_open) begin
        assert (mg_out_valid === 1'b1)
          else fail($sformatf("output frame has a gap after %0d words, 40 consecutive expected", merge_out_index));
        if (mg_out_valid === 1'b1) begin
          automatic int latency = cycle - merge_in_cycle[merge_out_index];
          if (merge_out_index >= merge_in_index) begin
            fail($sformatf("output word %0d left before its input word entered", merge_out_index));
          end else begin
            if (latency != 4) begin
              fail($sformatf("merge word %0d took %0d cycles, 4 expected", merge_out_index, latency));
            end
            if (latency > merge_latency_worst) begin
              merge_latency_worst = latency;
            end
          end
          merge_out_word[merge_out_index] = mg_out_data;
          merge_out_index++;
          if (merge_out_index == FRAME_WORDS) begin
            merge_out_open = 1'b0;
            merge_frames++;
          end
        end else begin
          merge_out_open = 1'b0;
        end
      end else if (mg_out_valid === 1'b1) begin
        fail("merge word on the east pins outside a frame");
      end
      if (mg_out_first === 1'b1 && mg_out_valid !== 1'b1) begin
        fail("mg_out_first without mg_out_valid");
      end
    end
  end

  // Case files

  logic [31:0] cfg_mem[0:3];
  logic [139:0] chain_mem[0:CHAIN_WORDS_MAX];
  logic [71:0] slice_mem[0:SLICES_MAX];
  logic [47:0] frame_in_mem[0:FRAME_WORDS];
  logic [47:0] frame_out_mem[0:FRAME_WORDS];

  int case_hidden = 0;
  int case_rows = 0;
  int case_lane = 0;
  int case_chain_words = 0;
  int case_slices = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Each file must hold exactly the lines expected, so the entry after its last line keeps its marker.
  task automatic load_case(input string name, output bit ok);
    string base;
    base = {"tests/cases/", name, "/lane"};
    ok = 1'b0;
    foreach (cfg_mem[i]) cfg_mem[i] = 32'hDEAD_BEEF;
    if (!file_exists({base, ".cfg"})) begin
      fail({"missing ", base, ".cfg"});
      return;
    end
    $readmemh({base, ".cfg"}, cfg_mem);
    if (cfg_mem[2] === 32'hDEAD_BEEF || cfg_mem[3] !== 32'hDEAD_BEEF) begin
      fail({base, ".cfg does not hold three lines"});
      return;
    end
    case_hidden = int'(cfg_mem[0]);
    case_rows = int'(cfg_mem[1]);
    case_lane = int'(cfg_mem[2]);
    if (case_hidden < 256 || case_hidden > MAX_HIDDEN || case_hidden % 32 != 0 || case_rows < 1
        || case_rows > MAX_ROWS || case_lane >= LANES) begin
      fail($sformatf("%s: illegal configuration H %0d rows %0d lane %0d", name, case_hidden, case_rows, case_lane));
      return;
    end
    case_chain_words = case_hidden / 4;
    case_slices = case_rows * case_hidden / 8;
    if (case_slices > SLICES_MAX) begin
      fail($sformatf("%s: %0d slices, the bench holds %0d", name, case_slices, SLICES_MAX));
      return;
    end

    for (int i = 0; i <= case_chain_words; i++) chain_mem[i] = {140{1'b1}};
    for (int i = 0; i <= case_slices; i++) slice_mem[i] = {72{1'b1}};
    for (int i = 0; i <= FRAME_WORDS; i++) begin
      frame_in_mem[i] = {48{1'b1}};
      frame_out_mem[i] = {48{1'b1}};
    end
    if (!file_exists({base, ".chain"}) || !file_exists({base, ".w"}) || !file_exists({base, ".mg_in"})
        || !file_exists({base, ".mg_out"})) begin
      fail({"missing files of ", base});
      return;
    end
    $readmemh({base, ".chain"}, chain_mem);
    $readmemh({base, ".w"}, slice_mem);
    $readmemh({base, ".mg_in"}, frame_in_mem);
    $readmemh({base, ".mg_out"}, frame_out_mem);
    if (chain_mem[case_chain_words-1] === {140{1'b1}} || chain_mem[case_chain_words] !== {140{1'b1}}) begin
      fail($sformatf("%s.chain does not hold %0d words", base, case_chain_words));
      return;
    end
    if (slice_mem[case_slices-1] === {72{1'b1}} || slice_mem[case_slices] !== {72{1'b1}}) begin
      fail($sformatf("%s.w does not hold %0d slices", base, case_slices));
      return;
    end
    if (frame_in_mem[FRAME_WORDS-1] === {48{1'b1}} || frame_in_mem[FRAME_WORDS] !== {48{1'b1}}
        || frame_out_mem[FRAME_WORDS-1] === {48{1'b1}} || frame_out_mem[FRAME_WORDS] !== {48{1'b1}}) begin
      fail({base, " frames do not hold 40 words"});
      return;
    end
    ok = 1'b1;
  endtask

  // Stimulus

  // Inputs change on the falling edge. A netlist whose clock passes through buffers would otherwise
  // take a value driven on the rising edge in that same edge. The scan outputs are left unchecked,
  // because once the chains are stitched they show the last flop of each chain outside scan mode too.
  task automatic reset_lane();
    rst_n <= 1'b0;
    repeat (20) @(negedge clk);
    if ({hs_out_valid, mg_out_valid, mg_out_first, sts_final, sts_nonfinite} !== '0
        || hs_out_data !== '0 || mg_out_data !== '0) begin
      fail("lane outputs are not 0 in reset");
    end
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic start_step(input int hidden, input int rows, input int lane);
    ctl_hidden <= HIDDEN_BITS'(hidden);
    ctl_rows <= ROW_BITS'(rows);
    ctl_lane <= 3'(lane);
    ctl_start <= 1'b1;
    @(negedge clk);
    ctl_start <= 1'b0;
  endtask

  // With gaps set, chain words and slices are followed by up to two idle cycles
  bit gaps = 1'b0;

  task automatic idle_cycles();
    if (gaps) begin
      repeat ($urandom_range(2)) @(negedge clk);
    end
  endtask

  task automatic send_chain_word(input logic [139:0] word);
    hs_in_valid <= 1'b1;
    hs_in_head <= word[137:136];
    hs_in_addr <= word[135:128];
    hs_in_data <= word[127:0];
    @(negedge clk);
    hs_in_valid <= 1'b0;
    idle_cycles();
  endtask

  // Waits for the last chain word on the east pins. The first slice may follow in the next cycle.
  task automatic finish_chain(input int words);
    hs_in_valid <= 1'b0;
    for (int i = 0; i < 20 && chain_out_count < words; i++) @(negedge clk);
    if (chain_out_count < words) begin
      fail($sformatf("only %0d of %0d chain words left the lane", chain_out_count, words));
    end
  endtask

  task automatic send_slice(input logic [63:0] slice, input bit closes_block, input logic [7:0] scale);
    wt_valid <= 1'b1;
    wt_data <= slice;
    wt_scale <= scale;
    wt_scale_valid <= closes_block;
    @(negedge clk);
    if (LANE_WEIGHTS == 4) begin
      wt_valid <= 1'b0;
      wt_scale_valid <= 1'b0;
      @(negedge clk);
    end
    if (gaps) begin
      wt_valid <= 1'b0;
      wt_scale_valid <= 1'b0;
      idle_cycles();
    end
  endtask

  task automatic end_slices();
    wt_valid <= 1'b0;
    wt_scale_valid <= 1'b0;
  endtask

  // sts_final must stay low from its clear until the last slice has entered
  bit final_must_be_low = 1'b0;

  always @(posedge clk) begin
    if (final_must_be_low && sts_final !== 1'b0) begin
      fail("sts_final is high before the step's last slice");
      final_must_be_low <= 1'b0;
    end
  end

  // With merge_at_once set, the frame follows sts_final in the next cycle
  bit merge_at_once = 1'b0;

  task automatic wait_final(input int limit);
    int waited;
    waited = 0;
    while (sts_final !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (sts_final !== 1'b1) begin
      fail($sformatf("sts_final did not rise within %0d cycles of the last slice", limit));
    end
    if (!merge_at_once) begin
      repeat (2) @(negedge clk);
    end
  endtask

  task automatic merge_frame(input bit from_file);
    int frames_before;
    frames_before = merge_frames;
    for (int i = 0; i < FRAME_WORDS; i++) begin
      mg_in_valid <= 1'b1;
      mg_in_first <= (i == 0);
      if (from_file) begin
        mg_in_data <= frame_in_mem[i][MERGE_BITS-1:0];
      end else begin
        mg_in_data <= (i % 10 == 0) ? MERGE_BITS'(FP32_NEG_INF) : '0;
      end
      @(negedge clk);
    end
    mg_in_valid <= 1'b0;
    mg_in_first <= 1'b0;
    mg_in_data <= '0;
    for (int i = 0; i < 20 && merge_frames == frames_before; i++) @(negedge clk);
    if (merge_frames == frames_before) begin
      fail("no complete output frame");
    end
  endtask

  // Case from the model

  task automatic run_case(input string name, input bit nonfinite = 1'b0);
    bit ok;
    int mismatches;
    load_case(name, ok);
    if (!ok) begin
      return;
    end
    @(negedge clk);
    start_step(case_hidden, case_rows, case_lane);

    chain_out_count = 0;
    for (int i = 0; i < case_chain_words; i++) begin
      send_chain_word(chain_mem[i]);
    end
    finish_chain(case_chain_words);
    final_must_be_low <= 1'b1;
    if (sts_nonfinite !== 1'b0) begin
      fail({name, ": sts_nonfinite not cleared by ctl_start"});
    end

    for (int i = 0; i < case_slices; i++) begin
      send_slice(slice_mem[i][63:0], (i % 4) == 3, slice_mem[i][71:64]);
    end
    final_must_be_low <= 1'b0;
    end_slices();
    wait_final(4000);
    if (sts_nonfinite !== nonfinite) begin
      fail($sformatf("%s: sts_nonfinite %b, expected %b", name, sts_nonfinite, nonfinite));
    end

    merge_frame(1'b1);
    mismatches = 0;
    for (int i = 0; i < FRAME_WORDS; i++) begin
      if ({2'b00, merge_out_word[i]} !== frame_out_mem[i]) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("%s: frame word %0d is %012h, expected %012h", name, i, merge_out_word[i],
                         frame_out_mem[i]));
        end
      end
    end
    $display("STEP %s: H %0d, %0d rows, lane %0d, sts_nonfinite %0d, %0d of 40 frame words match", name,
             case_hidden, case_rows, case_lane, sts_nonfinite, FRAME_WORDS - mismatches);
  endtask

  // Weight generator of the test vectors, and the workload's hidden states

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic bit fp32_before(input logic [31:0] a, input logic [31:0] b);
    if (a[31] != b[31]) begin
      return b[31];
    end
    if (!a[31]) begin
      return a[30:0] > b[30:0];
    end
    return a[30:0] < b[30:0];
  endfunction

  real compute_start_ns = 0.0;
  real compute_end_ns = 0.0;

  task automatic run_workload();
    logic [31:0] state;
    logic [511:0] beat;
    logic [15:0] sideband;
    logic [7:0] block_scale;
    int mismatches;
    int hidden;
    int rows;
    int slices;

    hidden = WORKLOAD_HIDDEN;
    rows = WORKLOAD_ROWS;
    slices = rows * hidden / 8;
    @(negedge clk);
    start_step(hidden, rows, WORKLOAD_LANE);

    // Hidden states are xorshift32 bytes ANDed with 0xBF, like the weights
    chain_out_count = 0;
    state = WORKLOAD_HIDDEN_SEED;
    for (int head = 0; head < HEADS; head++) begin
      for (int address = 0; address < hidden / 16; address++) begin
        logic [127:0] data;
        for (int part = 0; part < 4; part++) begin
          state = xorshift32(state);
          data[32*part +: 32] = state & 32'hBFBF_BFBF;
        end
        send_chain_word({4'(head), 8'(address), data});
      end
    end
    finish_chain(hidden / 4);
    final_must_be_low <= 1'b1;

    // Each generated beat gives the lane its slice, and beat (lane / 2) of a block gives its scale
    compute_start_ns = $realtime;
    state = WORKLOAD_WEIGHT_SEED;
    block_scale = '0;
    for (int b = 0; b < slices; b++) begin
      for (int word = 0; word < 16; word++) begin
        state = xorshift32(state);
        beat[32*word +: 32] = state & 32'hBFBF_BFBF;
      end
      state = xorshift32(state);
      sideband = 16'((state & 32'h0000_0F0F) + 32'h0000_7878);
      if (b % 4 == WORKLOAD_LANE / 2) begin
        block_scale = (WORKLOAD_LANE % 2) ? sideband[15:8] : sideband[7:0];
      end
      send_slice(beat[64*WORKLOAD_LANE +: 64], (b % 4) == 3, block_scale);
    end
    final_must_be_low <= 1'b0;
    end_slices();
    compute_end_ns = $realtime;
    wait_final(4000);

    merge_frame(1'b0);
    if (sts_nonfinite !== 1'b0) begin
      fail("sts_nonfinite set, but every workload logit is finite");
    end

    // The workload has no expected frame, so we check what must hold for 32 finite rows and an empty frame in
    mismatches = errors;
    for (int head = 0; head < HEADS; head++) begin
      logic [45:0] maximum;
      logic [45:0] sum;
      maximum = merge_out_word[10 * head];
      sum = merge_out_word[10 * head + 9];
      if (maximum[45:32] !== '0 || sum[45:32] !== '0) begin
        fail($sformatf("head %0d: m or s word has upper bits set", head));
      end
      if (maximum[31:0] !== merge_out_word[10 * head + 1][31:0]) begin
        fail($sformatf("head %0d: m %08h is not the best logit %08h", head, maximum[31:0],
                       merge_out_word[10 * head + 1][31:0]));
      end
      if (sum[31:0] < FP32_ONE || sum[31:0] > 32'h4200_0100) begin
        fail($sformatf("head %0d: s %08h outside 1 to 32", head, sum[31:0]));
      end
      for (int slot = 0; slot < 8; slot++) begin
        logic [45:0] entry;
        entry = merge_out_word[10 * head + 1 + slot];
        if (entry[45] !== 1'b1 || entry[44:32] < WORKLOAD_LANE * 1024
            || entry[44:32] >= WORKLOAD_LANE * 1024 + rows) begin
          fail($sformatf("head %0d slot %0d: %012h is not a valid row of this lane", head, slot, entry));
        end
        if (slot > 0) begin
          logic [45:0] previous;
          previous = merge_out_word[10 * head + slot];
          if (!(fp32_before(previous[31:0], entry[31:0])
                || (previous[31:0] == entry[31:0] && previous[44:32] < entry[44:32]))) begin
            fail($sformatf("head %0d: slot %0d does not rank after slot %0d", head, slot, slot - 1));
          end
        end
      end
    end
    $display("STEP workload: H %0d, %0d rows, lane %0d, frame checks %s", hidden, rows, WORKLOAD_LANE,
             (errors == mismatches) ? "pass" : "fail");
    $display("FIGURE compute_start_ns %0d", int'(compute_start_ns));
    $display("FIGURE compute_end_ns %0d", int'(compute_end_ns));
  endtask

  // Runs

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    reset_lane();

    if (test_name == "latency") begin
      run_case("lane_basic");
      $display("FIGURE hs_latency_cycles %0d", hs_latency_worst);
      $display("FIGURE merge_latency_cycles %0d", merge_latency_worst);
    end else if (test_name == "merge") begin
      run_case("lane_basic");
      run_case("lane_empty");
      run_case("lane_ties");
      merge_at_once = 1'b1;
      run_case("lane_nonfinite", 1'b1);
      gaps = 1'b1;
      run_case("lane_wide");
      gaps = 1'b0;
      run_case("lane_tiny");
      run_case("lane_spread");
      run_case("lane_margin");
      run_case("lane_long");
      merge_at_once = 1'b0;
      run_case("lane_basic");
    end else if (test_name == "workload") begin
      run_workload();
      $display("FIGURE hs_latency_cycles %0d", hs_latency_worst);
      $display("FIGURE merge_latency_cycles %0d", merge_latency_worst);
    end else begin
      fail({"unknown test ", test_name});
    end

    repeat (10) @(negedge clk);
    if (chain_sent.size() != 0) begin
      fail($sformatf("%0d chain words never left the lane", chain_sent.size()));
    end
    finish_run();
  end

endmodule
