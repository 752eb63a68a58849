// Reset synchronizer

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst_n_sync
);

  logic meta;

  // Assert at once and release two edges after rst_n rises. The second flop has one copy for
  // each reset tree, all loaded from the first. The flops are described here for the same
  // reason as in the two-flop synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      rst_n_sync <= '0;
    end else begin
      meta <= 1'b1;
      rst_n_sync <= {COPIES{meta}};
    end
  end

endmodule
