# Scan port

# Pin timing, as at every pad: chains 2g and 2g+1 count from shift_clk<g> as the tester
# makes it from tclk at its pin.
foreach group {0 1 2 3} {
    set chains [list "scan_in\[[expr {2 * $group}]\]" "scan_in\[[expr {2 * $group + 1}]\]"]
    set_input_delay -clock shift_clk$group -max 20 [get_ports $chains]
    set_input_delay -clock shift_clk$group -min 0 [get_ports $chains]
    set chains [list "scan_out\[[expr {2 * $group}]\]" "scan_out\[[expr {2 * $group + 1}]\]"]
    set_output_delay -clock shift_clk$group -max 20 [get_ports $chains]
    set_output_delay -clock shift_clk$group -min 0 [get_ports $chains]
}

# scan_en is retimed on the fall of shift_clk3, which leaves it 23.75 ns after the budget
# starts; the retimed enable then has 6.25 ns to reach group 0.
set_input_delay -clock shift_clk0 -max 20 [get_ports scan_en]
set_input_delay -clock shift_clk0 -min 0 [get_ports scan_en]
