# Placed layout checks

# Inputs from the environment: CHECK_DEF, CHECK_LEFS
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0

proc result {name count detail} {
  global failures
  if {$count == 0} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $count $detail"
    incr failures
  }
}

# Check that every placed cell is legal
if {[catch {check_placement -verbose} message]} {
  puts $message
  result placement 1 "check_placement reported violations"
} else {
  result placement 0 ""
}

# Check macros: inside the core, on the manufacturing grid, fixed, and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set bad 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros $inst
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  [$inst getName] lies outside the core"
    incr bad
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "  [$inst getName] is off the manufacturing grid"
    incr bad
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "  [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr bad
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr bad
    }
  }
}
if {[llength $macros] != 9} {
  puts "  [llength $macros] memories found, 9 expected"
  incr bad
}
result macros $bad "memory placement faults"

# Check that every supply pin of every instance is on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
result supply_pins $loose "supply pins off the supply nets"

# Check that each supply net's grid is in one piece
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    result grid_$net 1 "check_power_grid failed"
  } else {
    result grid_$net 0 ""
  }
}

puts "place_checks: $failures failed"
if {$failures} {
  exit 1
}
