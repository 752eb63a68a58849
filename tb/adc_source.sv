// ADC model and port timing monitor

`timescale 1ns/1ps

module adc_source #(
  parameter int MAX_SETS = 32768
) (
  input  wire       rst_n,
  input  wire       adc_bclk,
  input  wire       adc_frame,
  output logic [7:0] adc_data
);

  // The ADC changes its lines this long after each rising bit-clock edge, inside the
  // 30 ns input budget, so the chip sees the bits as a board would deliver them.
  real launch_ns;

  logic [255:0] sets [0:MAX_SETS-1];
  int set_count;

  int frame_count;
  realtime frame_time;
  int rise_count;
  int rises_since_frame;
  realtime first_rise_time;
  realtime last_rise_time;
  realtime last_fall_time;
  bit armed = 0;

  logic [31:0] shift [0:7];
  int bits_left;
  logic [7:0] next_bits;

  initial begin
    launch_ns = 20.0;
    set_count = 0;
    frame_count = 0;
    frame_time = 0;
    rise_count = 0;
    rises_since_frame = 0;
    first_rise_time = 0;
    last_rise_time = 0;
    last_fall_time = 0;
    armed = 0;
    bits_left = 0;
    next_bits = 8'h00;
    adc_data = 8'h00;
    for (int line = 0; line < 8; line++)
      shift[line] = 32'h0;
  end

  // Load the sample sets of a case
  task automatic load(input string path, input int count);
    for (int k = 0; k < MAX_SETS; k++)
      sets[k] = '0;
    $readmemh(path, sets);
    set_count = count;
  endtask

  task automatic clear();
    set_count = 0;
  endtask

  // Restart the set count at every chip reset
  always @(negedge rst_n) begin
    frame_count = 0;
    rise_count = 0;
    rises_since_frame = 0;
    bits_left = 0;
    adc_data = 8'h00;
  end

  // Arm the checks once the bench has applied the first reset. A rise at time 0 is only the
  // start state of a netlist run settling, whose outputs may still glitch then. The test mode
  // run disarms the checks of the bit clock and of the frame spacing until the next reset,
  // since adc_bclk and adc_frame carry chain data while the chains shift.
  always @(posedge rst_n)
    if ($realtime > 0)
      armed = 1;

  // Check the bit clock and frame strobe on every rising edge, then launch the next bit
  always @(posedge adc_bclk) begin
    realtime now;
    real period;
    int set_index;
    now = $realtime;
    period = conversano_tb.clk_period;
    if (rst_n === 1'b1) begin
      if (armed && rst_n === 1'b1 && rise_count > 0 && !close(now - last_rise_time, 8.0 * period))
        conversano_tb.fail($sformatf("adc_bclk period %0.3f ns, expected 8 clk periods", now - last_rise_time));
      if (rise_count == 0) begin
        first_rise_time = now;
        if (adc_frame !== 1'b0)
          conversano_tb.fail("adc_frame high at the first adc_bclk rise after reset");
      end
      rise_count++;
      rises_since_frame++;
      last_rise_time = now;

      if (adc_frame === 1'b1) begin
        if (frame_count == 0 && !close(now - first_rise_time, 256.0 * period))
          conversano_tb.fail($sformatf("first frame %0.3f ns after the first adc_bclk rise, expected 256 clk periods",
                                       now - first_rise_time));
        if (armed && frame_count > 0 && rises_since_frame != 32)
          conversano_tb.fail($sformatf("frame %0d opened after %0d bit periods, expected 32",
                                       frame_count + 1, rises_since_frame));
        frame_count++;
        frame_time = now;
        rises_since_frame = 0;

        // Set k is sent in frame k + 1
        set_index = frame_count - 1;
        for (int line = 0; line < 8; line++) begin
          if (set_index < set_count)
            shift[line] = {sets[set_index][32*line +: 16], sets[set_index][32*line+16 +: 16]};
          else
            shift[line] = 32'h0;
        end
        bits_left = 32;
      end else if (adc_frame !== 1'b0) begin
        conversano_tb.fail("adc_frame unknown at an adc_bclk rise");
      end

      if (bits_left > 0) begin
        for (int line = 0; line < 8; line++) begin
          next_bits[line] = shift[line][31];
          shift[line] = shift[line] << 1;
        end
        bits_left--;
      end else begin
        next_bits = 8'h00;
      end

      #(launch_ns);
      adc_data = (rst_n === 1'b1) ? next_bits : 8'h00;
    end else if (armed) begin
      conversano_tb.fail("adc_bclk rose during chip reset");
    end
  end

  // Check the high time and that the frame strobe moves only with a falling edge
  always @(negedge adc_bclk) begin
    if (armed && rst_n === 1'b1 && rise_count > 0 &&
        !close($realtime - last_rise_time, 4.0 * conversano_tb.clk_period))
      conversano_tb.fail($sformatf("adc_bclk high for %0.3f ns, expected 4 clk periods",
                                   $realtime - last_rise_time));
    last_fall_time = $realtime;
  end

  always @(adc_frame) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (armed && rst_n === 1'b1 && rise_count > 0 &&
        !(adc_bclk === 1'b0 && last_fall_time == changed))
      conversano_tb.fail("adc_frame changed away from a falling adc_bclk edge");
  end

  function automatic bit close(input real value, input real target);
    return (value > target - 0.01) && (value < target + 0.01);
  endfunction

endmodule
