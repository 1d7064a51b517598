// Unit test of lmh_block_close against vectors of the reference model
module tb_block_close;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [41:0] in_sum = '0;
  logic [41:0] in_carry = '0;
  logic        in_nan = 1'b0;
  logic [7:0]  in_scale = '0;
  logic        out_valid;
  logic [31:0] out_value;
  logic        out_finite;
  logic        busy;

  logic [31:0] words [0:(1 << 20) - 1];
  logic [32:0] expected [$];
  int          count;
  int          checked = 0;
  int          errors = 0;

  lmh_block_close dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .in_valid   (in_valid),
    .in_tag     (1'b0),
    .in_sum     (in_sum),
    .in_carry   (in_carry),
    .in_nan     (in_nan),
    .in_scale   (in_scale),
    .out_valid  (out_valid),
    .out_tag    (),
    .out_value  (out_value),
    .out_finite (out_finite),
    .busy       (busy)
  );

  always #5 clk = ~clk;

  // The value of a non-finite block is not compared
  always @(posedge clk) begin
    if (out_valid === 1'b1) begin
      if (expected.size() == 0) begin
        $error("result without a block");
        errors++;
      end else begin
        logic [32:0] want;
        want = expected.pop_front();
        if (out_finite !== want[32] || (want[32] && out_value !== want[31:0])) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %0d: got %08x finite %b, want %08x finite %b", checked, out_value, out_finite,
                     want[31:0], want[32]);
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
    rst_n = 1'b1;
    for (int i = 0; i < count; i++) begin
      int base;
      base = 1 + 7 * i;
      @(negedge clk);
      in_valid = 1'b1;
      in_sum = {words[base + 1][9:0], words[base]};
      in_carry = {words[base + 3][9:0], words[base + 2]};
      in_scale = words[base + 4][7:0];
      in_nan = words[base + 4][8];
      expected.push_back({words[base + 6][0], words[base + 5]});
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (errors != 0 || checked != count || expected.size() != 0) begin
      $fatal(1, "FAIL close: %0d of %0d vectors wrong, %0d checked", errors, count, checked);
    end
    $display("PASS close: %0d vectors", count);
    $finish;
  end

endmodule
