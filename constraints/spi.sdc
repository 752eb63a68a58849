# SPI port

# Pin timing, as at every pad: the budgets count from spi_sck at its pin. The host changes
# spi_mosi after a falling edge (mode 0), so its budget counts from that edge.
set_input_delay -clock spi_sck -clock_fall -max 20 [get_ports spi_mosi]
set_input_delay -clock spi_sck -clock_fall -min 0 [get_ports spi_mosi]

# spi_cs_n may fall 20 ns before the first rising edge, that is 30 ns after the rising edge
# of the clock period before it.
set_input_delay -clock spi_sck -max 30 [get_ports spi_cs_n]
set_input_delay -clock spi_sck -min 0 [get_ports spi_cs_n]

# spi_miso leaves on a rising edge and is taken at the next one.
set_output_delay -clock spi_sck -max 24 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0 [get_ports spi_miso]

# The fall of spi_cs_n releases the transaction reset asynchronously. No exception covers it,
# so it is timed as recovery and removal at the SPI registers through the budget above.

# Bound every crossing between spi_sck and clk (write toggle and holding register, status
# snapshot, FIFO pointers and words) to one clk period. Each has a synchronizer or is held
# still while it is read, so hold means nothing across it.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# spi_cs_n also feeds the snapshot synchronizer on clk. Its bound includes the 30 ns input
# delay, so it is that budget plus one clk period.
set_max_delay 38.68 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
