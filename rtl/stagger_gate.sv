// Shift clock gate of the test controller

module stagger_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  sg13g2_lgcp_1 u_cell (
    .GCLK (gated_clk),
    .CLK  (clk),
    .GATE (enable)
  );

endmodule
