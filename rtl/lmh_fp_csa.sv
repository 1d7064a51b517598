// Carry-save reduction of ROWS words to a sum and a carry word, modulo 2^WIDTH.
// Each level compresses groups of three rows with full adders and passes the
// leftover rows on, then hands the shorter list to the next level.
module lmh_fp_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  if (ROWS == 1) begin : g_one
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_two
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT = ROWS - GROUPS;

    logic [NEXT-1:0][WIDTH-1:0] next;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x = rows[3*g];
      assign y = rows[3*g+1];
      assign z = rows[3*g+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign next[2*g] = x ^ y ^ z;
      assign next[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      assign next[r-GROUPS] = rows[r];
    end

    lmh_fp_csa #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
