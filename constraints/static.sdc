# Reset and interrupt

# rst_n is asynchronous. Bound its spread to one clk period in every mode, and drop hold,
# which means nothing for a pin without a clock.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host reads without a clock: bound its path to the pad likewise.
set_max_delay 8.68 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
