// ADC interface in shift and capture

module adc_if_tb;

  localparam real CLK_NS = 8.68;
  localparam real SHIFT_NS = 50.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [7:0]   adc_data = 8'h00;
  logic         scan_shift = 1'b0;
  logic         adc_bclk;
  logic         adc_frame;
  logic [12:0]  cycle;
  logic [255:0] sample_set;
  logic         set_valid;

  bit failed = 0;
  string fail_reason;
  int stray_loads = 0;
  int bclk_rises = 0;

  adc_if dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_data   (adc_data),
    .adc_bclk   (adc_bclk),
    .adc_frame  (adc_frame),
    .cycle      (cycle),
    .sample_set (sample_set),
    .set_valid  (set_valid),
    .scan_shift (scan_shift)
  );

  task automatic note(input string message);
    $display("[%11.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic fail(input string reason);
    note({"error: ", reason});
    if (!failed)
      fail_reason = reason;
    failed = 1;
  endtask

  // Launch new lines 20 ns after each adc_bclk rise, as the ADC does
  always @(posedge adc_bclk) begin
    bclk_rises++;
    if (!scan_shift) begin
      #(20.0);
      adc_data = 8'($urandom);
    end
  end

  // Count shift edges that load the lines without an adc_bclk rise
  always @(posedge clk) begin
    logic [30:0] line_before;
    logic        bclk_before;
    line_before = dut.line_shift[0];
    bclk_before = adc_bclk;
    #(1.0);
    if (scan_shift && dut.line_shift[0] != line_before && !(adc_bclk && !bclk_before))
      stray_loads++;
  end

  task automatic functional_cycles(input int count);
    repeat (count) begin
      #(CLK_NS / 2.0) clk = 1'b1;
      #(CLK_NS / 2.0) clk = 1'b0;
    end
  endtask

  // Shift with new lines 10 ns after every edge. In shift adc_bclk carries chain data, so an
  // ADC may change its lines at any shift edge.
  task automatic shift_edges(input int count);
    #(SHIFT_NS / 2.0) scan_shift = 1'b1;
    repeat (count) begin
      #(SHIFT_NS / 2.0) clk = 1'b1;
      #(10.0) adc_data = 8'($urandom);
      #(SHIFT_NS / 2.0 - 10.0) clk = 1'b0;
    end
    #(SHIFT_NS / 2.0) scan_shift = 1'b0;
    #(SHIFT_NS / 2.0);
  endtask

  task automatic chip_reset();
    #(10.0) rst_n = 1'b0;
    #(100.0) rst_n = 1'b1;
    #(10.0);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note("adc_if_tb: reset, then two frames in functional mode");
    chip_reset();
    functional_cycles(512);
    if (bclk_rises < 60)
      fail($sformatf("%0d adc_bclk rises in 512 clk cycles", bclk_rises));

    // Hold clk low and shift on the group's 20 MHz shift clock
    note("adc_if_tb: shift, 64 edges of the group clock at 20 MHz");
    shift_edges(64);
    if (stray_loads < 32)
      fail($sformatf("shift loaded the lines away from an adc_bclk rise at %0d edges, expected most of 64",
                     stray_loads));
    else
      note($sformatf("adc_if_tb: shift loaded the lines away from an adc_bclk rise at %0d of 64 edges", stray_loads));

    // Launch and capture on clk, then shift again
    note("adc_if_tb: capture, two clk pulses at 115.2 MHz");
    functional_cycles(2);
    note("adc_if_tb: shift, 32 edges");
    shift_edges(32);
    note("adc_if_tb: capture again");
    functional_cycles(2);

    // Reset with clk stopped, as test mode requires, then run functional mode again
    note("adc_if_tb: reset with clk stopped, then two frames in functional mode");
    bclk_rises = 0;
    chip_reset();
    functional_cycles(512);
    if (bclk_rises < 60)
      fail($sformatf("%0d adc_bclk rises in 512 clk cycles after test mode", bclk_rises));

    if (failed)
      $display("BENCH FAIL %s", fail_reason);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
