// Unit test of lmh_lse: row updates, then one merge frame, against the model
module tb_lse;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        row_valid = 1'b0;
  logic [31:0] row_logit [4];
  logic [3:0]  row_finite = '0;
  logic        idle;
  logic        mg_valid = 1'b0;
  logic [1:0]  mg_head = '0;
  logic [3:0]  mg_slot = '0;
  logic [31:0] mg_data = '0;
  logic [31:0] mg_result;

  logic [31:0] words [0:(1 << 20) - 1];
  int          position = 0;
  int          checked = 0;
  int          errors = 0;

  lmh_lse dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .row_valid  (row_valid),
    .row_logit0 (row_logit[0]),
    .row_logit1 (row_logit[1]),
    .row_logit2 (row_logit[2]),
    .row_logit3 (row_logit[3]),
    .row_finite (row_finite),
    .idle       (idle),
    .mg_valid   (mg_valid),
    .mg_head    (mg_head),
    .mg_slot    (mg_slot),
    .mg_data    (mg_data),
    .mg_result  (mg_result)
  );

  always #5 clk = ~clk;

  function automatic logic [31:0] next_word();
    next_word = words[position];
    position++;
  endfunction

  // Expected outgoing words. A word presented in cycle c is checked at the
  // clock edge that ends cycle c + 2, where the merge registers it.
  logic [31:0] expect_value [3];
  logic        expect_valid [3];
  int          expect_slot [3];

  always @(posedge clk) begin
    if (expect_valid[2]) begin
      if (mg_result !== expect_value[2]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH slot %0d: got %08x want %08x", expect_slot[2], mg_result, expect_value[2]);
        end
      end
      checked++;
    end
    for (int i = 2; i > 0; i--) begin
      expect_valid[i] <= expect_valid[i-1];
      expect_value[i] <= expect_value[i-1];
      expect_slot[i] <= expect_slot[i-1];
    end
  end

  task automatic merge_word(int head, int slot, logic [31:0] data, logic check, logic [31:0] want);
    mg_valid = 1'b1;
    mg_head = 2'(head);
    mg_slot = 4'(slot);
    mg_data = data;
    expect_valid[0] = check;
    expect_value[0] = want;
    expect_slot[0] = 10 * head + slot;
    @(negedge clk);
  endtask

  initial begin
    string path;
    int    steps;
    for (int i = 0; i < 3; i++) begin
      expect_valid[i] = 1'b0;
    end
    for (int h = 0; h < 4; h++) begin
      row_logit[h] = '0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    $readmemh(path, words);
    steps = next_word();
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int step = 0; step < steps; step++) begin
      int          rows;
      logic [31:0] frame [4][4];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      rows = next_word();
      for (int r = 0; r < rows; r++) begin
        row_finite = 4'(next_word());
        for (int h = 0; h < 4; h++) begin
          row_logit[h] = next_word();
        end
        row_valid = 1'b1;
        @(negedge clk);
        row_valid = 1'b0;
        for (int h = 0; h < 4; h++) begin
          row_logit[h] = 32'hxxxx_xxxx;
        end
        repeat (31 + (r % 5)) @(negedge clk);
      end
      while (idle !== 1'b1) begin
        @(negedge clk);
      end

      for (int h = 0; h < 4; h++) begin
        for (int k = 0; k < 4; k++) begin
          frame[h][k] = next_word();
        end
      end
      for (int h = 0; h < 4; h++) begin
        merge_word(h, 0, frame[h][0], 1'b1, frame[h][2]);
        for (int slot = 1; slot < 9; slot++) begin
          merge_word(h, slot, 32'(slot * 77 + step), 1'b0, '0);
        end
        merge_word(h, 9, frame[h][1], 1'b1, frame[h][3]);
      end
      mg_valid = 1'b0;
      mg_data = 32'hxxxx_xxxx;
      expect_valid[0] = 1'b0;
      repeat (4) @(negedge clk);
    end

    if (errors != 0 || checked != 8 * steps) begin
      $fatal(1, "FAIL lse: %0d of %0d merge words wrong", errors, checked);
    end
    $display("PASS lse: %0d steps, %0d merge words", steps, checked);
    $finish;
  end

endmodule
