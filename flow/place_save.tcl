# Placed database

# Free the memory read registers, which stay where placement put them, for
# the tree and timing repair
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

write_def $::env(RESULTS_DIR)/3_place.def
