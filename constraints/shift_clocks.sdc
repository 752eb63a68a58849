# Shift clocks

# Each group's clock gate passes one tclk pulse in four, 12.5 ns after the group before it.
create_generated_clock -name shift_clk0 -source [get_ports tclk] -edges {1 2 9} [get_pins {u_core.u_test_ctrl.g_shift[0].u_gate.u_cell/GCLK}]
create_generated_clock -name shift_clk1 -source [get_ports tclk] -edges {3 4 11} [get_pins {u_core.u_test_ctrl.g_shift[1].u_gate.u_cell/GCLK}]
create_generated_clock -name shift_clk2 -source [get_ports tclk] -edges {5 6 13} [get_pins {u_core.u_test_ctrl.g_shift[2].u_gate.u_cell/GCLK}]
create_generated_clock -name shift_clk3 -source [get_ports tclk] -edges {7 8 15} [get_pins {u_core.u_test_ctrl.g_shift[3].u_gate.u_cell/GCLK}]
