# Grid check and floorplan database

# Join the north and south supply pads to the core ring
source [file join [file dirname [info script]] pad_bridges.tcl]

# Stop on a supply net with loose shapes or pins off the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
