# Metal-only ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Index the cells by name, without the escapes of the database
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [string map {\\ {}} [$inst getName]] $inst
}

proc cell {name} {
  if {![dict exists $::cells $name]} {
    error "ECO: no cell $name in the base"
  }
  return [dict get $::cells $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# A register of the base by its RTL name. Synthesis appends the register's kind,
# and a register that resets to 1 sits in a flop that resets to 0 and holds the
# complement, so the kind gives the polarity of its output net.
proc register {name} {
  set pattern "[string map {\[ \\[ \] \\] * \\* ? \\?} $name]\$*"
  set found [dict keys $::cells $pattern]
  if {[llength $found] != 1} {
    error "ECO: [llength $found] registers named $name"
  }
  set full [lindex $found 0]
  set inverted [regexp {_PN1P?_$|_PP1P?_$} $full]
  return [list [dict get $::cells $full] $inverted]
}

# Spare pool
# Free spares are those whose output is open; each keeps its group, taken from
# its name spare_<column>_<row>_<cell>.
set spares {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^spare_(\d+)_(\d+)_} $name -> column row]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master] || [string match sg13g2_antenna* $master]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    lappend spares [list $inst $master "${column}_$row"]
  }
}
puts "ECO: [llength $spares] free spare cells"
if {[llength $spares] == 0} {
  error "ECO: the base has no free spare cells"
}

set used {}
set touched [dict create]
set new_nets {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Take the free spare of a master that lies nearest a point
proc take_spare {master point} {
  set best -1
  set best_distance 0
  set index 0
  foreach spare $::spares {
    lassign $spare inst kind group
    if {$kind eq $master && [lsearch -exact $::used $inst] < 0} {
      lassign [centre $inst] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "ECO: no free $master left"
  }
  lassign [lindex $::spares $best] inst kind group
  lappend ::used $inst
  puts [format "ECO: %-24s %-18s group %-6s %7.1f um away" [$inst getName] $master $group \
          [expr {double($best_distance) / $::dbu}]]
  return $inst
}

# Join a pin of a spare to a net, freeing it from its tie. Spares are
# dont_touch against repair, so the hold is lifted for the edit alone.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [[$inst getMaster] getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
}

# Place one gate of the patch on a spare: inputs from nets, output to a new net
proc gate {name master point inputs output} {
  set inst [take_spare $master $point]
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  lappend ::new_nets $net
  join_pin $inst $output $net
  return $net
}

# Registers reached from a pin through logic, as {register pin} pairs
proc reached_registers {iterm depth} {
  set found {}
  set inst [$iterm getInst]
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    return [list [list [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName]]]
  }
  if {$depth == 0} {
    error "ECO: logic from [$inst getName] is deeper than the search"
  }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal]} {
        set found [concat $found [reached_registers $load [expr {$depth - 1}]]]
      }
    }
  }
  return [lsort -unique $found]
}

# Move the loads of a net that lead only to one register's D pin onto another
# net. Loads that lead elsewhere, the scan path among them, stay. A gate that
# feeds both is copied onto a spare of its master, and the copy takes over the
# loads of its output that lead to the register alone.
proc move_loads {from to register} {
  set moved 0
  set target [list $register D]
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $::used [$iterm getInst]] >= 0} {
      continue
    }
    set reached [reached_registers $iterm 12]
    if {[lsearch -exact $reached $target] < 0} {
      continue
    }
    if {[llength $reached] == 1} {
      $iterm disconnect
      $iterm connect $to
      incr moved
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
        set output_pin [[$pin getMTerm] getName]
      } elseif {[$pin isInputSignal]} {
        set net [expr {[$pin getNet] eq $from ? $to : [$pin getNet]}]
        lappend inputs [[$pin getMTerm] getName] $net
      }
    }
    puts "ECO: [$inst getName] ($master) also leads elsewhere, so it is copied"
    set copy [gate "[$to getName]_[string map {sg13g2_ {}} $master]" $master [centre $inst] $inputs $output_pin]
    move_loads $output $copy $register
    incr moved
  }
  if {$moved == 0} {
    error "ECO: no load of [$from getName] leads to $register"
  }
  touch $from
  touch $to
  puts "ECO: $moved loads of [$from getName] moved to [$to getName]"
}

# The nearest of some registers' clock or reset nets that has room for one more pin
proc nearest_net {registers pin limit point} {
  set best ""
  set best_distance 0
  foreach name $registers {
    set inst [lindex [register $name] 0]
    set net [pin_net $inst $pin]
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {[llength [$net getITerms]] <= $limit && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: every $pin net of $registers has over $limit pins"
  }
  return $best
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# Routing before the edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Gate-level patch
source $::env(ECO_PATCH)

# Wire length of the touched nets before they are routed again
set length_before 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length_before [expr {$length_before + [$wire getLength]}]
    odb::dbWire_destroy $wire
  }
}

# Route the touched nets again
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -bridge_antennas -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Report the change
set length_after 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length_after [expr {$length_after + [$wire getLength]}]
  }
}
set groups [dict create]
foreach inst $used {
  regexp {^spare_(\d+_\d+)_} [string map {\\ {}} [$inst getName]] -> group
  dict lappend groups $group [string map {sg13g2_ {}} [[$inst getMaster] getName]]
}
puts "ECO: spares used by group"
dict for {group kinds} $groups {
  puts [format "ECO:   %-8s %s" $group [lsort $kinds]]
}
puts "ECO: [llength $used] spare cells used in [dict size $groups] groups"
puts "ECO: [dict size $touched] nets routed again, [llength $new_nets] of them new"
puts [format "ECO: wire of those nets %.1f um before, %.1f um after, %.1f um added" \
        [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] \
        [expr {double($length_after - $length_before) / $dbu}]]
foreach name [lsort [dict keys $touched]] {
  puts "ECO: routed again $name"
}

# Check the new wiring
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
set faults [check_wiring]
if {$faults > 0} {
  error "ECO: $faults wiring faults"
}

# Time every path through a touched net
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach net [dict values $touched] {
  set name [$net getName]
  if {[string match spare_*_tie_* $name] || [llength [$net getITerms]] < 2} {
    continue
  }
  set timing_net [get_nets -quiet $name]
  if {[llength $timing_net] == 0} {
    error "ECO: timing does not know the net $name"
  }
  puts "ECO: paths through $name"
  report_checks -through $timing_net -path_delay min_max -format end
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_verilog $::env(RESULTS_DIR)/6_eco.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_eco_pg.v
