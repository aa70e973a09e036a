// Integrated clock gate for one group of registers and macros.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

  // CHECKS
  // Fails only where both enables are known to be low, so that the unknown
  // enables before reset in a four-state simulation pass.
  gated_edge_enabled: assert property (
    @(posedge gclk) enable !== 1'b0 || test_enable !== 1'b0
  ) else $error("%m: gated clock pulsed in a disabled cycle");

endmodule
