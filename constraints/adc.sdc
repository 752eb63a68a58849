# ADC port

# The bit clock leaves through its own pad from a register on clk, so it is defined where
# the ADC sees it: on the output port, divided by 8.
create_generated_clock -name adc_bclk -source [get_ports clk] -divide_by 8 [get_ports adc_bclk]

# Pin timing, as at every pad: the ADC sees adc_bclk at its pin, so the budgets count from
# the forwarded clock there and no delay takes a reference pin.
set_input_delay -clock adc_bclk -max 30 [get_ports adc_data*]
set_input_delay -clock adc_bclk -min 0 [get_ports adc_data*]
set_output_delay -clock adc_bclk -max 28 [get_ports adc_frame]
set_output_delay -clock adc_bclk -min 0 [get_ports adc_frame]

# The line registers load only at the clk edge that raises adc_bclk, so a bit that the ADC
# launches after one rising edge is taken eight clk cycles later, at the next one, and the
# bit after it is checked for hold at that same edge. An assertion in the ADC interface
# checks in every bench run that the lines change at no other edge.
set_multicycle_path 8 -setup -end -from [get_ports adc_data*]
set_multicycle_path 7 -hold -end -from [get_ports adc_data*]

# adc_frame changes only at the clk edges that drop adc_bclk, four clk cycles before the
# rising edge at which the ADC takes it; hold is checked at that rising edge. An assertion in
# the ADC interface checks this in every bench run.
set_multicycle_path 4 -setup -start -to [get_ports adc_frame]
set_multicycle_path 3 -hold -start -to [get_ports adc_frame]
