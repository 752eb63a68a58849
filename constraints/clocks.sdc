# Clocks

# main clock, 115.2 MHz
create_clock -name clk -period 8.68 [get_ports clk]

# SPI clock, up to 20 MHz, asynchronous to clk
create_clock -name spi_sck -period 50 [get_ports spi_sck]

# test clock, 80 MHz; it clocks the stagger counter and the gate latches in every mode
create_clock -name tclk -period 12.5 [get_ports tclk]
