// Unit test of lmh_exp against vectors of the reference model
module tb_exp;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] d = '0;
  logic        out_valid;
  logic [31:0] result;

  logic [31:0] words [0:(1 << 20) - 1];
  logic [31:0] expected [$];
  int          count;
  int          checked = 0;
  int          errors = 0;

  lmh_exp dut (
    .clk       (clk),
    .in_valid  (in_valid),
    .d         (d),
    .out_valid (out_valid),
    .result    (result)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    if (out_valid === 1'b1) begin
      if (expected.size() == 0) begin
        $error("result without an operation");
        errors++;
      end else begin
        logic [31:0] want;
        want = expected.pop_front();
        if (result !== want) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %0d: got %08x want %08x", checked, result, want);
          end
        end
        checked++;
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    $readmemh(path, words);
    count = words[0];
    repeat (4) @(negedge clk);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      in_valid = 1'b1;
      d = words[1 + 2 * i];
      expected.push_back(words[2 + 2 * i]);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (errors != 0 || checked != count || expected.size() != 0) begin
      $fatal(1, "FAIL exp: %0d of %0d vectors wrong, %0d checked", errors, count, checked);
    end
    $display("PASS exp: %0d vectors", count);
    $finish;
  end

endmodule
