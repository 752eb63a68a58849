// Lane schedule and shift clock checks

`timescale 1ns/1ps

module schedule_watch;

  localparam bit [6:0] PERF_ADDR = 7'h0F;

  // Cycles from a pass start to the last tail write, the same for every lane and symbol
  localparam int LANE_SYMBOL_CYCLES = 1111;

  int perf_checked = 0;
  int edge_count;
  bit [7:0] command;
  bit [31:0] chip_word;
  bit reset_inside;

  always @(negedge conversano_tb.spi_cs_n) begin
    edge_count = 0;
    command = '0;
    chip_word = '0;
    reset_inside = conversano_tb.rst_n !== 1'b1;
  end

  always @(negedge conversano_tb.rst_n)
    reset_inside = 1;

  always @(posedge conversano_tb.spi_sck)
    if (conversano_tb.spi_cs_n === 1'b0) begin
      edge_count++;
      if (edge_count <= 8)
        command = {command[6:0], conversano_tb.spi_mosi === 1'b1};
    end

  // Judge a PERF read once its bit 0 is in, since the bench may end the run as the read ends.
  // Reads before any lane has finished a symbol show 0 and are left alone.
  always @(negedge conversano_tb.spi_sck)
    if (conversano_tb.spi_cs_n === 1'b0 && edge_count >= 16 && edge_count <= 47) begin
      chip_word = {chip_word[30:0], conversano_tb.spi_miso === 1'b1};
      if (edge_count == 47 && command == {1'b1, PERF_ADDR} && !reset_inside && chip_word[10:0] != 0) begin
        perf_checked++;
        if (chip_word[10:0] != LANE_SYMBOL_CYCLES)
          conversano_tb.fail($sformatf("PERF symbol_cycles %0d, but every lane takes %0d cycles a symbol",
                                       chip_word[10:0], LANE_SYMBOL_CYCLES));
        else
          conversano_tb.note($sformatf("schedule check %0d: symbol_cycles %0d", perf_checked, chip_word[10:0]));
      end
    end

  // Number the rising tclk edges from the last rise of test_mode. Rise k is a pulse of
  // shift_clk(k mod 4), so the group 0 outputs may change only on rises 0, 4, 8 and so on.
  int tclk_rises = 0;
  realtime tclk_rose_at = -1.0;

  always @(posedge conversano_tb.test_mode)
    tclk_rises = 0;

  always @(posedge conversano_tb.tclk)
    if (conversano_tb.test_mode === 1'b1) begin
      tclk_rises++;
      tclk_rose_at = $realtime;
    end

  // Check that adc_bclk, adc_frame and irq change only on shift_clk0 while the chains shift.
  // The pins are sampled after the edge's own time step has settled.
  int shift_changes = 0;
  realtime shift_from = -1.0;

  always @(conversano_tb.adc_bclk or conversano_tb.adc_frame or conversano_tb.irq)
    if (conversano_tb.watch.shifting()) begin
      shift_changes++;
      if (conversano_tb.tclk !== 1'b1 || $realtime - tclk_rose_at > 1.0)
        conversano_tb.fail($sformatf("group 0 output changed %0.3f ns after the last rising tclk edge while shifting, with tclk %b",
                                     $realtime - tclk_rose_at, conversano_tb.tclk));
      else if ((tclk_rises - 1) % 4 != 0)
        conversano_tb.fail($sformatf("group 0 output changed on tclk rise %0d, a pulse of shift_clk%0d while shifting",
                                     tclk_rises - 1, (tclk_rises - 1) % 4));
    end

  // Report a shift of over 1 us in which no group 0 output moved, since the check then saw nothing
  always @(conversano_tb.scan_en)
    if (conversano_tb.scan_en === 1'b1 && conversano_tb.test_mode === 1'b1) begin
      shift_from = $realtime;
      shift_changes = 0;
    end else if (shift_from >= 0.0) begin
      if ($realtime - shift_from > 1000.0 && shift_changes == 0)
        conversano_tb.fail("no group 0 output changed in a shift of over 1 us");
      else
        conversano_tb.note($sformatf("shift clock check: %0d group 0 output changes, all on shift_clk0", shift_changes));
      shift_from = -1.0;
    end

endmodule

bind conversano_tb schedule_watch schedule ();
