# Functional mode

# Find the parts beside this file, or where CONSTRAINTS_DIR points once a flow has copied it.
set constraints [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} { set constraints $::env(CONSTRAINTS_DIR) }

source $constraints/clocks.sdc

# The board ties test_mode and scan_en low, so every group runs from clk and spi_sck.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only the scan inputs of the chains, which the low scan enable ignores, so it
# is held still here and timed in shift mode alone.
set_case_analysis 0 [get_ports scan_in*]

source $constraints/pads.sdc
source $constraints/adc.sdc
source $constraints/spi.sdc
source $constraints/scan_out_functional.sdc
source $constraints/static.sdc
source $constraints/margins.sdc
