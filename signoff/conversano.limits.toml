# Conversano-USBL sign-off limits, from the hand-off sheet
kind = "block"
kit = "ihp-sg13g2"

# planned about 31,000 instances; the ceiling is twice that
cells = 62000

[limits]
# 2% of each rail at 1.25 times the workload's power; static drop scales with current
ir_drop_pct = 1.6

# main clock, 115.2 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "shift"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.3]

# ADC bit clock, main clock divided by 8, forwarded on its pad
[[timing.clock]]
name = "adc_bclk"
modes = ["func", "capture", "shift"]
period_ns = 69.44
uncertainty_ns = [0.05, 0.3]

# SPI slave clock, up to 20 MHz, asynchronous
[[timing.clock]]
name = "spi_sck"
modes = ["func", "capture", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# test clock, 80 MHz
[[timing.clock]]
name = "tclk"
modes = ["func", "capture", "shift"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.3]

# four staggered shift clocks, 20 MHz each
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# uncertainty in every mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# ADC port, system-synchronous to the forwarded bit clock
[[timing.port]]
name = ["adc_data*", "adc_frame", "adc_bclk"]
modes = ["func", "capture"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 28.0]
load_ff = 10000

# SPI slave port
[[timing.port]]
name = ["spi_mosi", "spi_cs_n", "spi_miso"]
modes = ["func", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 24.0]
load_ff = 10000

# scan ports and scan enable, at shift rate
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 10000

# board load on every output
[[timing.port]]
name = "*"
load_ff = 10000

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# seal ring and fill
[decks]
density = true

# one symbol of one lane, filter and update
[[goal]]
figure = "bench_symbol_cycles"
max = 1152

# combiner register to updated loop phase
[[goal]]
figure = "bench_loop_cycles"
max = 10

# outline fixed at the RTL freeze of release 1.1: 52% utilization gives a 2,845 um square die
[[goal]]
figure = "die_area_um2"
max = 8094025
