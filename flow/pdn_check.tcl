# Grid check and floorplan database

# Stop on a supply net with loose shapes or pins off the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
