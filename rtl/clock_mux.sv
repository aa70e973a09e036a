// Glitch-free clock selection from two kit cells.
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_y
);

  logic select_low;

  INVx2_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_low)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_a),
    .A2 (select_low),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_y)
  );

endmodule
