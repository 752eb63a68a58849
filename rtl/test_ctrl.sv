// Test clocks, scan enable and reset bypass

module test_ctrl #(
  parameter logic [3:0] SCK_GROUPS = 4'b1111,
  parameter int         SYS_COPIES = 1,
  parameter int         DP_COPIES = 1
) (
  input  logic                  clk,
  input  logic                  spi_sck,
  input  logic                  tclk,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic [DP_COPIES-1:0]  dp_rst_func_n,
  input  logic                  spi_rst_func_n,
  output logic [3:0]            group_clk,
  output logic [3:0]            group_sck,
  output logic                  scan_shift,
  output logic [SYS_COPIES-1:0] sys_rst_n,
  output logic [DP_COPIES-1:0]  dp_rst_n,
  output logic                  spi_rst_n
);

  logic [1:0]            stagger;
  logic [3:0]            shift_clk;
  logic                  scan_en_retimed;
  logic [SYS_COPIES-1:0] chip_rst_sync_n;

  // Count test clock cycles; held at zero in the field
  always_ff @(posedge tclk or negedge test_mode) begin
    if (!test_mode) begin
      stagger <= '0;
    end else begin
      stagger <= stagger + 2'd1;
    end
  end

  // Let group g's shift clock through on every fourth test clock pulse, one pulse after group g-1
  for (genvar group = 0; group < 4; group++) begin : g_shift
    stagger_gate u_gate (
      .clk       (tclk),
      .enable    (stagger == 2'(group)),
      .gated_clk (shift_clk[group])
    );
  end

  // Retime scan_en when every shift clock is low. The flop is cleared while test_mode is
  // low and its output is gated again, so a part that powers up with it set runs from clk.
  always_ff @(negedge shift_clk[3] or negedge test_mode) begin
    if (!test_mode) begin
      scan_en_retimed <= 1'b0;
    end else begin
      scan_en_retimed <= scan_en;
    end
  end

  assign scan_shift = scan_en_retimed & test_mode;

  // Select each group's clocks at the root of its quadrant
  for (genvar group = 0; group < 4; group++) begin : g_group
    clock_mux u_clk_mux (
      .clk0    (clk),
      .clk1    (shift_clk[group]),
      .select  (scan_shift),
      .clk_out (group_clk[group])
    );

    if (SCK_GROUPS[group]) begin : g_sck
      clock_mux u_sck_mux (
        .clk0    (spi_sck),
        .clk1    (shift_clk[group]),
        .select  (scan_shift),
        .clk_out (group_sck[group])
      );
    end else begin : g_no_sck
      assign group_sck[group] = 1'b0;
    end
  end

  // Synchronize the chip reset, and take every reset straight from rst_n in test mode. Each
  // copy of a reset feeds the tree of one unit.
  reset_sync #(
    .COPIES (SYS_COPIES)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (chip_rst_sync_n)
  );

  // Select each reset with a mux cell. As plain logic, synthesis folded the synchronized reset
  // and rst_n into one gate that test_mode no longer selected, and the synchronizer's output
  // then reached the flops in test mode too.
  for (genvar copy = 0; copy < SYS_COPIES; copy++) begin : g_sys_reset
    reset_mux u_mux (
      .rst0_n    (chip_rst_sync_n[copy]),
      .rst1_n    (rst_n),
      .select    (test_mode),
      .rst_out_n (sys_rst_n[copy])
    );
  end

  for (genvar copy = 0; copy < DP_COPIES; copy++) begin : g_dp_reset
    reset_mux u_mux (
      .rst0_n    (dp_rst_func_n[copy]),
      .rst1_n    (rst_n),
      .select    (test_mode),
      .rst_out_n (dp_rst_n[copy])
    );
  end

  reset_mux u_spi_reset_mux (
    .rst0_n    (spi_rst_func_n),
    .rst1_n    (rst_n),
    .select    (test_mode),
    .rst_out_n (spi_rst_n)
  );

endmodule
