// ADC interface

module adc_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   adc_data,
  output logic         adc_bclk,
  output logic         adc_frame,
  output logic [12:0]  cycle,
  output logic [255:0] sample_set,
  output logic         set_valid,
  input  logic         scan_shift
);

  localparam logic [12:0] LAST_CYCLE = 13'd4607;

  logic [12:0] cycle_next;
  logic [7:0]  frame_cycle_next;
  logic        shift_enable;
  logic        load_enable;
  logic        framing;
  logic        first_set_seen;
  logic [30:0] line_shift [8];
  logic [31:0] line_word [8];
  logic        shift_clk;
  logic        load_clk;

  // Count cycles of the symbol period
  // The counter leaves reset at its last value, so the first edge after reset
  // starts cycle 0 with adc_bclk rising.
  assign cycle_next = (cycle == LAST_CYCLE) ? 13'd0 : cycle + 13'd1;
  assign frame_cycle_next = cycle_next[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= LAST_CYCLE;
    end else begin
      cycle <= cycle_next;
    end
  end

  // Drive bit clock and frame strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_bclk <= 1'b0;
      adc_frame <= 1'b0;
      framing <= 1'b0;
    end else begin
      adc_bclk <= ~cycle_next[2];
      adc_frame <= (frame_cycle_next >= 8'd252) || ((frame_cycle_next < 8'd4) && framing);
      if (frame_cycle_next == 8'd252) begin
        framing <= 1'b1;
      end
    end
  end

  // Shift in the lines at each bit clock rise
  // The last bit of a frame goes straight into the held word, so the set is
  // complete in frame cycle 0. The clock gates of the 504 flops take enables
  // decoded a cycle early in flops of their own. These are set in reset,
  // where the counter stands at its last value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_enable <= 1'b1;
      load_enable <= 1'b1;
    end else begin
      shift_enable <= (cycle_next[2:0] == 3'd7);
      load_enable <= (frame_cycle_next == 8'd255);
    end
  end

  clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_shift),
    .gated_clk   (shift_clk)
  );

  clock_gate u_gate_load (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_shift),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int line = 0; line < 8; line++) begin
        line_shift[line] <= '0;
      end
    end else begin
      for (int line = 0; line < 8; line++) begin
        line_shift[line] <= {line_shift[line][29:0], adc_data[line]};
      end
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int line = 0; line < 8; line++) begin
        line_word[line] <= '0;
      end
    end else begin
      for (int line = 0; line < 8; line++) begin
        line_word[line] <= {line_shift[line], adc_data[line]};
      end
    end
  end

  // Check the facts that the ADC port's multicycle constraints rest on: the lines are taken
  // only at the clk edge that raises adc_bclk, and adc_frame changes only at edges that lower it.
  // Shift loads the lines at every edge and has no such constraints, so the checks rest while
  // scan_shift is high and at the first edge after it. They also skip the first edge after a
  // reset (counter at its last value, framing clear), since test mode resets with clk stopped.
  for (genvar line = 0; line < 8; line++) begin : g_load_check
    assert property (@(posedge clk) disable iff (!rst_n || scan_shift)
                     !$past(scan_shift) && (framing || cycle != LAST_CYCLE) && $changed(line_shift[line])
                     |-> $rose(adc_bclk));
    assert property (@(posedge clk) disable iff (!rst_n || scan_shift)
                     !$past(scan_shift) && (framing || cycle != LAST_CYCLE) && $changed(line_word[line])
                     |-> $rose(adc_bclk));
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_shift)
                   !$past(scan_shift) && (framing || cycle != LAST_CYCLE) && $changed(adc_frame)
                   |-> $fell(adc_bclk));

  // Map lines to elements
  always_comb begin
    for (int line = 0; line < 8; line++) begin
      sample_set[32 * line +: 16] = line_word[line][31:16];
      sample_set[32 * line + 16 +: 16] = line_word[line][15:0];
    end
  end

  // Mark frame cycle 1 of every set that came from a framed ADC frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_set_seen <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      set_valid <= first_set_seen && (frame_cycle_next == 8'd1);
      if (framing && (frame_cycle_next == 8'd1)) begin
        first_set_seen <= 1'b1;
      end
    end
  end

endmodule
