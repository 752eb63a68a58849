# Placement setup

set block [ord::get_db_block]

# Memory read registers at the pin edge
# Each memory's read data goes straight into a register, and the 6.7 ns
# clock-to-data of the slow corner leaves about 1.1 ns for the wire. The
# registers are placed in the first rows past the halo on the pin side,
# under their pins, and held there through placement.

# Registers loaded by a net, seen through buffers
proc read_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      set found [concat $found [read_registers [[$inst findITerm X] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] != "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

set held 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set box [$memory getBBox]

  # Registers in the order of their pins along the edge
  set registers {}
  foreach iterm [$memory getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
      continue
    }
    set pin_x [[$iterm getBBox] xCenter]
    set pin_y [[$iterm getBBox] yCenter]
    foreach register [read_registers [$iterm getNet]] {
      lappend registers [list $pin_x $register]
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set pins_down [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]

  # Rows under the memory on its pin side, nearest first: the first ones lie
  # just past the halo, which holds none
  set rows {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_down && [$bounds yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$bounds yMax]}] $row]
    } elseif {!$pins_down && [$bounds yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$bounds yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]

  # Alternate the two nearest rows, packing each from the left with every
  # register as close under its pin as the ones before it allow
  set free [dict create]
  set index 0
  foreach item [lsort -integer -index 0 $registers] {
    lassign $item pin_x register
    set width [[$register getMaster] getWidth]
    set row_index [expr {$index % 2}]
    while {1} {
      set row [lindex $rows $row_index]
      if {$row == ""} {
        utl::error FLW 930 "No row left for the read registers of [$memory getName]"
      }
      set bounds [$row getBBox]
      set step [$row getSpacing]
      set used [expr {[dict exists $free $row_index] ? [dict get $free $row_index] : 0}]
      set x [expr {max($used, $pin_x - $width / 2, [$bounds xMin])}]
      set x [expr {[$bounds xMin] + (($x - [$bounds xMin] + $step - 1) / $step) * $step}]
      if {$x + $width <= [$bounds xMax]} {
        break
      }
      incr row_index 2
    }
    $register setOrient [$row getOrient]
    $register setLocation $x [$bounds yMin]
    $register setPlacementStatus FIRM
    dict set free $row_index [expr {$x + $width}]
    incr index
    incr held
  }
}
puts "Placement: $held memory read registers held at their pins"

# West band: the ADC interface and the down-converter stay beside the ADC
# pads, between the core's west edge and the lane 0 and 2 memories
set core [$block getCoreArea]
set band_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_edge [expr {min($band_edge, [[$inst getBBox] xMin])}]
  }
}
set region [odb::dbRegion_create $block west_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $band_edge [$core yMax]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]u_(ddc|adc)[./]} [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $region addInst $inst
    incr members
  }
}
puts "Placement: $members cells of the ADC interface and down-converter in the west band"

# Spare cell groups, fixed around the read registers before placement
source [file join [file dirname [info script]] spares.tcl]
