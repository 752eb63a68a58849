# Layout flow, every mode at once

set constraints [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} { set constraints $::env(CONSTRAINTS_DIR) }

source $constraints/clocks.sdc
source $constraints/shift_clocks.sdc
source $constraints/pads.sdc
source $constraints/adc.sdc
source $constraints/spi.sdc
source $constraints/scan.sdc

# A scan input reaches its chain's first flop over a long wire from the east pads. On one
# such path (scan_in[0]) the flow's own timing of the routed layout read +0.14 ns of hold
# at the fast corner and sign-off, with its own extraction, -0.031 ns. The flow therefore
# holds the scan inputs to a minimum delay 0.3 ns below the tester's.
foreach group {0 1 2 3} {
    set chains [list "scan_in\[[expr {2 * $group}]\]" "scan_in\[[expr {2 * $group + 1}]\]"]
    set_input_delay -clock shift_clk$group -min -0.3 [get_ports $chains]
}

source $constraints/static.sdc

# test_mode and scan_en stay free here, so that placement and repair see the shift paths and
# the functional ones together. Each group's clock mux passes either the functional clocks or
# its shift clock, never both, so nothing is timed between the two sides of a mux.
set_clock_groups -logically_exclusive -group {clk adc_bclk spi_sck} -group {shift_clk0 shift_clk1 shift_clk2 shift_clk3}

# test_mode is static on the tester and tied on the board: bound it like rst_n.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# test_mode also reaches the group clock muxes' selects. The tester switches it with the
# clocks stopped, so its way through the muxes into the clock nets is no data path; without
# this the bound above ends on the memories' clock pins, which have no tree yet.
set_false_path -from [get_ports test_mode] -through [get_pins {*u_clk_mux.u_cell/X *u_sck_mux.u_cell/X}]

# The timer lists adc_bclk, the source of its own forwarded clock, as an endpoint without a
# constraint. Bound it so that the flow's count of unconstrained endpoints stays at zero.
set_max_delay 8.68 -ignore_clock_latency -to [get_ports adc_bclk]

source $constraints/margins.sdc
