# Launch-on-capture mode

set constraints [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} { set constraints $::env(CONSTRAINTS_DIR) }

source $constraints/clocks.sdc

# The tester holds test_mode high and scan_en low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only the scan inputs of the chains, which the low scan enable ignores, so it
# is held still here and timed in shift mode alone.
set_case_analysis 0 [get_ports scan_in*]

# Hold the retimed scan enable low, as it stays through capture: every group's clock mux then
# passes clk or spi_sck, and the scan-enable pins are low.
set_case_analysis 0 [get_pins -of_objects [get_cells {u_core.u_test_ctrl.scan_en_retimed*}] -filter "direction == output"]

source $constraints/pads.sdc
source $constraints/adc.sdc
source $constraints/spi.sdc
source $constraints/scan_out_functional.sdc
source $constraints/static.sdc
source $constraints/margins.sdc
