// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic meta;

  // Assert at once and release two edges after rst_n rises. The flops are described here for
  // the same reason as in the two-flop synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_n_sync <= meta;
    end
  end

endmodule
