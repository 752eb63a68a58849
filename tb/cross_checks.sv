// Cross section walk check

`timescale 1ns/1ps

module cross_walk_check #(
  parameter int NUM_LANES = 4
) (
  input logic                 clk,
  input logic                 dp_rst_n,
  input logic [NUM_LANES-1:0] commit,
  input logic [1:0]           phase
);

  localparam logic [1:0] REST = 2'd0;

  int commits = 0;
  int faults = 0;
  int walk = 0;
  int longest_walk = 0;
  int gap = -1;
  int shortest_gap = -1;

  // A service may end only once the walk for the one before it is back at rest, since the
  // walk would otherwise leave a carrier's tap ring turned part of the way
  always @(posedge clk) begin
    if (dp_rst_n !== 1'b1) begin
      walk <= 0;
      gap <= -1;
    end else begin
      if (commit != '0) begin
        commits <= commits + 1;
        if (!$onehot(commit)) begin
          faults <= faults + 1;
          $error("CROSS WALK FAIL: services of lanes %b end in one cycle", commit);
        end
        if (phase !== REST) begin
          faults <= faults + 1;
          $error("CROSS WALK FAIL: a service ends %0d cycles into the walk for the last one", walk);
        end
        if (gap >= 0 && (shortest_gap < 0 || gap + 1 < shortest_gap)) begin
          shortest_gap <= gap + 1;
        end
        gap <= 0;
        walk <= 0;
      end else begin
        if (gap >= 0) begin
          gap <= gap + 1;
        end
        if (phase != REST) begin
          walk <= walk + 1;
          if (walk + 1 > longest_walk) begin
            longest_walk <= walk + 1;
          end
        end
      end
    end
  end

  // Report as figures, which the bench's verdict line skips
  final begin
    $display("FIGURE cross_walk_services %0d", commits);
    $display("FIGURE cross_walk_longest_cycles %0d", longest_walk);
    $display("FIGURE cross_walk_shortest_spacing_cycles %0d", shortest_gap);
    $display("FIGURE cross_walk_faults %0d", faults);
  end

endmodule

bind cross_section cross_walk_check #(.NUM_LANES(NUM_LANES)) walk_check (
  .clk      (clk),
  .dp_rst_n (dp_rst_n),
  .commit   (commit),
  .phase    (phase)
);
