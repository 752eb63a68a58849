# Placement rows

# Keep the memories' halo free of rows
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Cut rows under hard placement blockages, so that no rail enters them either
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= [$box yMax] || [$bounds yMax] <= [$box yMin]
        || [$bounds xMin] >= [$box xMax] || [$bounds xMax] <= [$box xMin]} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$bounds yMin]
    set x0 [$bounds xMin]
    set x1 [$bounds xMax]
    odb::dbRow_destroy $row
    set left [expr {([$box xMin] - $x0) / $step}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_left $site $x0 $y $orient HORIZONTAL $left $step
    }
    set start [expr {$x0 + int(ceil(double([$box xMax] - $x0) / $step)) * $step}]
    set right [expr {($x1 - $start) / $step}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_right $site $start $y $orient HORIZONTAL $right $step
    }
  }
}
