// Unit test of lmh_dot_array: rows streamed against four hidden states held in
// a model of the SRAMs, with each row's logits compared against the model
module tb_dot_array;

  import lmh_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [12:0]  hidden = '0;
  logic [10:0]  rows = '0;
  logic         wt_valid = 1'b0;
  logic [63:0]  wt_data = '0;
  logic [7:0]   wt_scale = '0;
  logic         wt_scale_valid = 1'b0;
  logic         hs_rd_en;
  logic [7:0]   hs_rd_addr;
  logic [127:0] hs_rd_data [4];
  logic         row_valid;
  logic [9:0]   row_index;
  logic [31:0]  row_logit [4];
  logic [3:0]   row_finite;
  logic         idle;

  logic [31:0]  words [0:(1 << 20) - 1];
  int           position = 0;
  logic [127:0] memory [4][256];
  int           expected_base;
  int           expected_rows;
  int           received = 0;
  int           errors = 0;
  int           checked_logits = 0;
  int           cycle = 0;
  int           row_end_cycle [$];

  lmh_dot_array dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .hidden         (hidden),
    .rows           (rows),
    .wt_valid       (wt_valid),
    .wt_data        (wt_data),
    .wt_scale       (wt_scale),
    .wt_scale_valid (wt_scale_valid),
    .hs_rd_en       (hs_rd_en),
    .hs_rd_addr     (hs_rd_addr),
    .hs_rd_data0    (hs_rd_data[0]),
    .hs_rd_data1    (hs_rd_data[1]),
    .hs_rd_data2    (hs_rd_data[2]),
    .hs_rd_data3    (hs_rd_data[3]),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .row_logit0     (row_logit[0]),
    .row_logit1     (row_logit[1]),
    .row_logit2     (row_logit[2]),
    .row_logit3     (row_logit[3]),
    .row_finite     (row_finite),
    .idle           (idle)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SRAM model: read data in the cycle after the read, unknown otherwise
  always @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      hs_rd_data[h] <= hs_rd_en ? memory[h][hs_rd_addr] : 'x;
    end
  end

  // Rows as they come out
  always @(posedge clk) begin
    if (row_valid === 1'b1) begin
      int          base;
      logic [3:0]  want_finite;
      base = expected_base + 5 * received;
      want_finite = 4'(words[base]);
      if (row_end_cycle.size() == 0 || cycle - row_end_cycle.pop_front() != dut.ROW_LATENCY) begin
        errors++;
        $display("MISMATCH row %0d: not %0d cycles after its last slice", received, dut.ROW_LATENCY);
      end
      if (received >= expected_rows || row_index !== 10'(received) || row_finite !== want_finite) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH row %0d: index %0d finite %b, want finite %b", received, row_index, row_finite, want_finite);
        end
      end else begin
        for (int h = 0; h < 4; h++) begin
          if (want_finite[h]) begin
            checked_logits++;
            if (row_logit[h] !== words[base + 1 + h]) begin
              errors++;
              if (errors <= 10) begin
                $display("MISMATCH row %0d head %0d: got %08x want %08x", received, h, row_logit[h], words[base + 1 + h]);
              end
            end
          end
        end
      end
      received++;
    end
  end

  function automatic logic [31:0] next_word();
    next_word = words[position];
    position++;
  endfunction

  initial begin
    string path;
    int    cases;
    int    seed = 1;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    $readmemh(path, words);
    cases = next_word();
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < cases; c++) begin
      int size;
      int row_count;
      int gap;
      int slices;
      size = next_word();
      row_count = next_word();
      gap = next_word();
      slices = size / 8;

      for (int h = 0; h < 4; h++) begin
        for (int k = 0; k < size / 16; k++) begin
          for (int j = 0; j < 4; j++) begin
            memory[h][k][32*j +: 32] = next_word();
          end
        end
      end

      @(negedge clk);
      hidden = 13'(size);
      rows = 11'(row_count);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      received = 0;
      expected_rows = row_count;
      expected_base = position + 3 * slices * row_count;
      repeat (3) @(negedge clk);

      for (int r = 0; r < row_count; r++) begin
        for (int q = 0; q < slices; q++) begin
          logic [31:0] low;
          logic [31:0] high;
          logic [31:0] scale;
          low = next_word();
          high = next_word();
          scale = next_word();
          wt_valid = 1'b1;
          wt_data = {high, low};
          wt_scale_valid = q % 4 == 3;
          // Other slices carry a wrong scale, which must not be used
          wt_scale = q % 4 == 3 ? scale[7:0] : ~scale[7:0];
          if (q == slices - 1) begin
            row_end_cycle.push_back(cycle);
          end
          @(negedge clk);
          wt_valid = 1'b0;
          wt_data = 'x;
          wt_scale_valid = 1'b0;
          wt_scale = 'x;
          if (LANE_WEIGHTS == 4) begin
            @(negedge clk);
          end
          if (gap != 0) begin
            seed = seed * 1103515245 + 12345;
            repeat ((seed >> 16) % 3) @(negedge clk);
          end
        end
      end

      position = expected_base + 5 * row_count;
      repeat (60) @(negedge clk);
      if (received != row_count || idle !== 1'b1) begin
        errors++;
        $display("MISMATCH case %0d: %0d of %0d rows, idle %b", c, received, row_count, idle);
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL dot_array: %0d errors", errors);
    end
    $display("PASS dot_array: %0d cases, %0d logits at %0d weights a cycle", cases, checked_logits, LANE_WEIGHTS);
    $finish;
  end

endmodule
