# Hand-off views of one corner

# The flow's helpers, for find_physical_only_masters
source $::env(SCRIPTS_DIR)/util.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set results $::env(HANDOFF_RESULTS)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

# Pick the corner's libraries
switch $corner {
  slow { set cells slow_1p08V_125C; set srams slow_1p08V_125C; set pads slow_1p08V_3p0V_125C }
  typ  { set cells typ_1p20V_25C;   set srams typ_1p20V_25C;   set pads typ_1p2V_3p3V_25C }
  fast { set cells fast_1p32V_m40C; set srams fast_1p32V_m55C; set pads fast_1p32V_3p6V_m40C }
  default { error "Unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $memories/${memory}_$srams.lib
}
read_liberty $platform/lib/sg13g2_io_$pads.lib

# Load the routed chip in functional mode
read_db $results/6_final.odb
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# Write each view under a temporary name and rename it once the session has
# written them all, so that a session that stops halfway leaves no view that
# looks complete.
set views [list conversano_chip_$corner.lib]
write_timing_model -library_name conversano_chip_$corner $out/conversano_chip_$corner.lib.partial

# Take the layout views and the netlists from the slow corner's session. The
# netlist for simulation leaves out the cells without function, as the flow's
# own 6_final.v does; the one with supplies keeps every cell for LVS.
if {$corner eq "slow"} {
  write_abstract_lef $out/conversano_chip.lef.partial
  write_verilog -remove_cells [find_physical_only_masters] $out/conversano_chip.v.partial
  write_verilog -include_pwr_gnd $out/conversano_chip_pg.v.partial
  lappend views conversano_chip.lef conversano_chip.v conversano_chip_pg.v
}
foreach view $views {
  file rename -force $out/$view.partial $out/$view
}
puts "Hand-off: $corner views in $out: [join $views {, }]"
