// Isolation clamps of lane outputs, idle value 0
module lmh_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic             clamp,
  output logic [WIDTH-1:0] q
);

  logic clamp_n;

  INVx1_ASAP7_75t_R u_invert (
    .A(clamp),
    .Y(clamp_n)
  );

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_gate
    AND2x2_ASAP7_75t_R u_gate (
      .A(d[bit_index]),
      .B(clamp_n),
      .Y(q[bit_index])
    );
  end

endmodule
