# Supply pad bridges

# The grid generator joins the core ring to the pad ring's supply bus only on
# the west and east sides, which left the north and south VDD pads 350 to
# 970 um of bus away from their first strap. On those sides the ring runs on
# TopMetal2, VDD's line outside VSS's, and each VDD pad has its vdd bus on
# TopMetal2 with nothing of that layer between the bus and the core edge of
# the pad. TopMetal2 strips across the width of the bus therefore join the
# two directly, crossing nothing.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set net [$block findNet VDD]

# VDD ring lines on TopMetal2
set lines {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getWireShapeType] eq "RING" && [$box getTechLayer] eq $layer} {
      lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set bridges 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$box yMin] >= [$core yMax]}]
  set south [expr {[$box yMax] <= [$core yMin]}]
  if {!$north && !$south} {
    continue
  }

  # Take the pad's vdd shape on TopMetal2 nearest the core edge
  set transform [$inst getTransform]
  set pin {}
  foreach mpin [[[$inst getMaster] findMTerm vdd] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $layer} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$pin eq "" || ($north && [lindex $shape 1] < [lindex $pin 1]) || ($south && [lindex $shape 3] > [lindex $pin 3])} {
        set pin $shape
      }
    }
  }
  if {$pin eq ""} {
    utl::error FLW 950 "Pad [$inst getName] has no vdd shape on TopMetal2"
  }

  # Split the bridge into strips of at most 30 um, since wider TopMetal2
  # needs slits (Slt.c.TM2); the gaps keep the 5 um wide-line spacing
  lassign $pin px0 py0 px1 py1
  set slit [expr {6 * $dbu}]
  set strips [expr {int(ceil(double($px1 - $px0 + $slit) / (30 * $dbu + $slit)))}]
  set grid [expr {$dbu / 100}]
  set strip_width [expr {(($px1 - $px0 - ($strips - 1) * $slit) / $strips / $grid) * $grid}]

  # Bridge from the ring line on that side to the middle of the bus
  set middle [expr {($py0 + $py1) / 2}]
  set joined 0
  foreach line $lines {
    lassign $line lx0 ly0 lx1 ly1
    if {$px0 < $lx0 || $px1 > $lx1 || abs($middle - ($ly0 + $ly1) / 2) > 60 * $dbu} {
      continue
    }
    set y0 [expr {$north ? $ly0 : $middle}]
    set y1 [expr {$north ? $middle : $ly1}]
    set swire [odb::dbSWire_create $net ROUTED]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set x0 [expr {$px0 + $strip * ($strip_width + $slit)}]
      set x1 [expr {$strip == $strips - 1 ? $px1 : $x0 + $strip_width}]
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    }
    set joined 1
  }
  if {!$joined} {
    utl::error FLW 951 "No VDD ring line on TopMetal2 faces pad [$inst getName]"
  }
  incr bridges
}
puts "Grid: $bridges VDD pads on the north and south bridged to the core ring in $strips strips"

# The VSS pads have no TopMetal2 on their core side, and VSS's ring line lies
# behind VDD's, so they are joined on TopMetal1, where their vss bus lies
# nearest the core. Each VSS strap over a VSS pad is extended under VDD's ring
# line into the middle of the bus, with the strap's own width and gaps.
set net [$block findNet VSS]
set layer [$tech findLayer TopMetal1]

# VSS straps on TopMetal1
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [$box getTechLayer] eq $layer
        && [$box getDY] > [$box getDX]} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set pads 0
set extended 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVss"} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$box yMin] >= [$core yMax]}]
  set south [expr {[$box yMax] <= [$core yMin]}]
  if {!$north && !$south} {
    continue
  }

  # Take the pad's vss shape on TopMetal1 nearest the core edge
  set transform [$inst getTransform]
  set pin {}
  foreach mpin [[[$inst getMaster] findMTerm vss] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $layer} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$pin eq "" || ($north && [lindex $shape 1] < [lindex $pin 1]) || ($south && [lindex $shape 3] > [lindex $pin 3])} {
        set pin $shape
      }
    }
  }
  if {$pin eq ""} {
    utl::error FLW 952 "Pad [$inst getName] has no vss shape on TopMetal1"
  }

  # Extend every strap that lies wholly over the bus, from its end to the bus's middle
  lassign $pin px0 py0 px1 py1
  set middle [expr {($py0 + $py1) / 2}]
  set joined 0
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx0 < $px0 || $sx1 > $px1 || ($north && $sy1 >= $py0) || ($south && $sy0 <= $py1)} {
      continue
    }
    if {($north && $sy1 < [$core yMax]) || ($south && $sy0 > [$core yMin])} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    if {$north} {
      odb::dbSBox_create $swire $layer $sx0 $sy1 $sx1 $middle STRIPE
    } else {
      odb::dbSBox_create $swire $layer $sx0 $middle $sx1 $sy0 STRIPE
    }
    incr joined
  }
  if {!$joined} {
    utl::error FLW 953 "No VSS strap on TopMetal1 ends below pad [$inst getName]"
  }
  incr pads
  incr extended $joined
}
puts "Grid: $pads VSS pads on the north and south joined to the core ring by $extended TopMetal1 straps"
