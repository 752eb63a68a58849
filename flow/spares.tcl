# Spare cell groups

# The flow sources this script inside a procedure, so the procedures below
# share their state through ::spare_* variables.
set ::spare_block [ord::get_db_block]
set dbu [$::spare_block getDbUnitsPerMicron]

# One group per grid square of about 200 um, each a full kit on two abutting
# rows. The flop is named flop, a cell that comes twice gets an index.
set spare_pitch 200.0
set spare_kit {sdfrbpq_1 mux2_1 dlygate4sd3_1 buf_4 xor2_1 xnor2_1 and2_1 or2_1 a21oi_1 o21ai_1
               nand2_1 nand2_1 nor2_1 nor2_1 inv_1 inv_1 antennanp}
set tie_loads 8

proc spare_master {name} {
  set master [[ord::get_db] findMaster sg13g2_$name]
  if {$master == "NULL"} {
    utl::error FLW 950 "No master sg13g2_$name for the spare cells"
  }
  return $master
}

proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

proc boxes_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc point_inside {x y box} {
  expr {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]}
}

# Name the cells of the kit and count the inputs that are tied low
set counts [dict create]
foreach cell $spare_kit {
  dict incr counts $cell
}
set members {}
set seen [dict create]
set low_pins 0
foreach cell $spare_kit {
  if {$cell eq "sdfrbpq_1"} {
    set suffix flop
  } elseif {[dict get $counts $cell] > 1} {
    set suffix ${cell}_[expr {[dict exists $seen $cell] ? [dict get $seen $cell] : 0}]
    dict incr seen $cell
  } else {
    set suffix $cell
  }
  set master [spare_master $cell]
  lappend members [list $suffix $master]
  incr low_pins [llength [spare_inputs $master]]
}

# Tie every input low but the flop's reset, which is tied high
incr low_pins -1
set ::spare_low_ties [expr {($low_pins + $tie_loads - 1) / $tie_loads}]
set ::spare_per_tie [expr {($low_pins + $::spare_low_ties - 1) / $::spare_low_ties}]

# Order the group with each tie just before its first load
set ::spare_sequence {}
set pin_count 0
foreach member $members {
  lassign $member suffix master
  if {$suffix eq "flop"} {
    lappend ::spare_sequence [list tiehi_0 [spare_master tiehi]]
  }
  foreach pin [spare_inputs $master] {
    if {$suffix eq "flop" && $pin eq "RESET_B"} {
      continue
    }
    if {$pin_count % $::spare_per_tie == 0} {
      lappend ::spare_sequence [list tielo_[expr {$pin_count / $::spare_per_tie}] [spare_master tielo]]
    }
    incr pin_count
  }
  lappend ::spare_sequence $member
}

# Split the sequence into two rows where the wider one is narrowest
set total_width 0
foreach item $::spare_sequence {
  incr total_width [[lindex $item 1] getWidth]
}
set ::spare_width $total_width
set split 0
set used 0
for {set index 0} {$index < [llength $::spare_sequence]} {incr index} {
  incr used [[lindex $::spare_sequence $index 1] getWidth]
  if {max($used, $total_width - $used) < $::spare_width} {
    set ::spare_width [expr {max($used, $total_width - $used)}]
    set split $index
  }
}
set ::spare_rows_of_group [list [lrange $::spare_sequence 0 $split] \
                                [lrange $::spare_sequence [expr {$split + 1}] end]]

# Rows by height, with the extent of the standard-cell area
set ::spare_rows [dict create]
set rows_x0 {}
foreach row [$::spare_block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set ::spare_row_height [expr {[$box yMax] - [$box yMin]}]
  set ::spare_site [$row getSpacing]
  if {$rows_x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] rows_x0 rows_y0 rows_x1 rows_y1
  }
  set rows_x0 [expr {min($rows_x0, [$box xMin])}]
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
if {[dict size $::spare_rows] == 0} {
  utl::error FLW 951 "No rows for the spare cells"
}
set ::spare_x0 $rows_x0

# Keep out of each memory with its halo and of the reserved corner, which is
# the one hard placement blockage
set halo [expr {round($::env(MEMORY_HALO) * $dbu)}]
set ::spare_keepouts {}
set memories 0
set corners 0
foreach inst [$::spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    incr memories
  }
}
foreach blockage [$::spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr corners
  }
}
if {$memories != 9 || $corners != 1} {
  utl::error FLW 952 "Expected nine memories and the reserved corner, found $memories and $corners"
}

# Step around the cells that are already held, such as the read registers
set ::spare_obstacles {}
foreach inst [$::spare_block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![$master isBlock] && ![$master isPad]} {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Orientation of the row segment at y that holds x to x + width on its own
# site grid, or nothing
proc spare_row {y x width} {
  if {![dict exists $::spare_rows $y]} {
    return ""
  }
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment left right orient
    if {$left <= $x && $x + $width <= $right && ($x - $left) % $::spare_site == 0} {
      return $orient
    }
  }
  return ""
}

# Find the free spot nearest a square's centre, with the whole group inside
# the square, or nothing
proc spare_spot {square} {
  lassign $square x0 y0 x1 y1
  set height [expr {2 * $::spare_row_height}]
  set near {}
  foreach box [concat $::spare_keepouts $::spare_obstacles] {
    if {[boxes_overlap $box $square]} {
      lappend near $box
    }
  }
  set candidates {}
  set first [expr {$::spare_x0 + int(ceil(double($x0 - $::spare_x0) / $::spare_site)) * $::spare_site}]
  foreach y [dict keys $::spare_rows] {
    if {$y < $y0 || $y + $height > $y1} {
      continue
    }
    for {set x $first} {$x + $::spare_width <= $x1} {incr x [expr {4 * $::spare_site}]} {
      lappend candidates [list [expr {hypot(2 * $x + $::spare_width - $x0 - $x1, 2 * $y + $height - $y0 - $y1)}] $x $y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    if {[spare_row $y $x $::spare_width] eq ""
        || [spare_row [expr {$y + $::spare_row_height}] $x $::spare_width] eq ""} {
      continue
    }
    set box [list $x $y [expr {$x + $::spare_width}] [expr {$y + $height}]]
    set free 1
    foreach other $near {
      if {[boxes_overlap $box $other]} {
        set free 0
        break
      }
    }
    if {$free} {
      return $box
    }
  }
  return ""
}

# Place one group at x y and tie its inputs. Returns its cell count. The
# cells are LOCKED, which DEF writes as FIXED: place_save.tcl frees every FIRM
# cell after placement.
proc spare_group {prefix x y} {
  set insts [dict create]
  set row_y $y
  foreach part $::spare_rows_of_group {
    set orient [spare_row $row_y $x 0]
    set left $x
    foreach item $part {
      lassign $item suffix master
      set inst [odb::dbInst_create $::spare_block $master ${prefix}_$suffix]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus LOCKED
      dict set insts $suffix $inst
      incr left [$master getWidth]
    }
    incr row_y $::spare_row_height
  }

  # Tie nets: tielo_<k> drives tie_<k>, tiehi_0 drives tie_high
  set ties {}
  for {set k 0} {$k < $::spare_low_ties} {incr k} {
    set net [odb::dbNet_create $::spare_block ${prefix}_tie_$k]
    [[dict get $insts tielo_$k] findITerm L_LO] connect $net
    lappend ties $net
  }
  set high [odb::dbNet_create $::spare_block ${prefix}_tie_high]
  [[dict get $insts tiehi_0] findITerm L_HI] connect $high
  set pin_count 0
  foreach item $::spare_sequence {
    lassign $item suffix master
    if {[string match tie* $suffix]} {
      continue
    }
    set inst [dict get $insts $suffix]
    foreach pin [spare_inputs $master] {
      if {$suffix eq "flop" && $pin eq "RESET_B"} {
        [$inst findITerm $pin] connect $high
        continue
      }
      [$inst findITerm $pin] connect [lindex $ties [expr {$pin_count / $::spare_per_tie}]]
      incr pin_count
    }
  }

  # Keep repair from removing, resizing or buffering any of it
  foreach net [concat $ties $high] {
    $net setDoNotTouch 1
  }
  dict for {suffix inst} $insts {
    $inst setDoNotTouch 1
  }
  return [dict size $insts]
}

# Lay the grid over the rows. A square whose centre lies in a memory's halo or
# in the corner gets no group.
set columns [expr {max(1, round(($rows_x1 - $rows_x0) / ($spare_pitch * $dbu)))}]
set grid_rows [expr {max(1, round(($rows_y1 - $rows_y0) / ($spare_pitch * $dbu)))}]
set step_x [expr {($rows_x1 - $rows_x0) / double($columns)}]
set step_y [expr {($rows_y1 - $rows_y0) / double($grid_rows)}]

# Place the groups square by square from the south-west
set groups 0
set cells 0
set left_out 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set square [list [expr {round($rows_x0 + $column * $step_x)}] [expr {round($rows_y0 + $row * $step_y)}] \
                     [expr {round($rows_x0 + ($column + 1) * $step_x)}] \
                     [expr {round($rows_y0 + ($row + 1) * $step_y)}]]
    set centre_x [expr {([lindex $square 0] + [lindex $square 2]) / 2}]
    set centre_y [expr {([lindex $square 1] + [lindex $square 3]) / 2}]
    set kept_out 0
    foreach box $::spare_keepouts {
      if {[point_inside $centre_x $centre_y $box]} {
        set kept_out 1
      }
    }
    if {$kept_out} {
      incr left_out
      continue
    }
    set box [spare_spot $square]
    if {$box eq ""} {
      utl::error FLW 953 "No room for spare group ${column}_$row"
    }
    incr cells [spare_group spare_${column}_$row {*}[lrange $box 0 1]]
    lappend ::spare_obstacles $box
    incr groups
  }
}
global_connect

# Report the kit and its area
set group_area 0.0
foreach item $::spare_sequence {
  set master [lindex $item 1]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Spares: %d x %d grid of %.1f x %.1f um squares, %d left out for the memories and the corner" \
        $columns $grid_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $left_out]
puts [format "Spares: %d groups of %d cells (%d of them ties), %.1f um wide on two rows, %.1f um2 each" \
        $groups [llength $::spare_sequence] [expr {$::spare_low_ties + 1}] \
        [expr {$::spare_width / double($dbu)}] $group_area]
puts [format "Spares: %d cells of %.0f um2 in all" $cells [expr {$groups * $group_area}]]
