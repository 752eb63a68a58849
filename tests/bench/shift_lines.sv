// ADC lines driven during shift

// Change the ADC lines 5 ns after every tclk edge while the chip shifts. In shift adc_bclk
// carries chain data, so an ADC on the board may change its lines at any shift edge, while
// the ADC model holds them at 0 outside a case.
module shift_lines_drive;

  always @(posedge conversano_tb.tclk)
    if (conversano_tb.dut.u_core.scan_shift) begin
      #(5.0);
      conversano_tb.adc.adc_data = 8'($urandom);
    end

endmodule

bind conversano_tb shift_lines_drive u_shift_lines ();
