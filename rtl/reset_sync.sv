// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic meta;

  // Assert at once, release two edges after rst_n rises
  sg13g2_dfrbpq_1 u_first (
    .Q       (meta),
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n)
  );

  sg13g2_dfrbpq_1 u_second (
    .Q       (rst_n_sync),
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_n)
  );

endmodule
