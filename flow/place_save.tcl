# Placed database

# Free the memory read registers, which stay where placement put them, for
# the tree and timing repair
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Join the supply pins of the cells that placement and repair added
global_connect

write_def $::env(RESULTS_DIR)/3_place.def

# Write the placed netlist for the equivalence check against the RTL
write_verilog $::env(RESULTS_DIR)/3_place.v
