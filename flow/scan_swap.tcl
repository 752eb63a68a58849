# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Shift group of a clock root: a mux cell of a clock_mux in test control,
# from the one index in its path under test control, or -1
proc mux_group {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match sg13g2_mux2* [[$inst getMaster] getName]]
      || ![regexp {u_test[^./]*[./](.*)$} $name -> path]} {
    return -1
  }
  set digits [regexp -all -inline {[0-9]+} $path]
  if {[llength $digits] != 1} {
    utl::error FLW 911 "Cannot tell the shift group of clock mux $name"
  }
  return [lindex $digits 0]
}

# Flops of the synchronizers (sync_2ff and reset_sync), whose instances are
# all named *_sync
proc is_synchronizer {inst} {
  return [regexp {_sync[./]} [string map {\\ ""} [$inst getName]]]
}

# Clock root of a register: walk back through buffers, inverters and clock
# gates. Returns the root cell and the inversions on the way. A gate does not
# start a branch of its own: gated subtrees are balanced with the rest of the
# group's tree, so a chain passes between gated and free registers of one
# group without a lockup latch.
proc clock_root {inst} {
  set branch {}
  set pin [$inst findITerm CLK]
  while {1} {
    set net [$pin getNet]
    if {$net == "NULL"} {
      return [list NULL $branch]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return [list NULL $branch]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      if {[string match sg13g2_inv* $master]} {
        lappend branch inverted
      }
      set pin [$cell findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set pin [$cell findITerm CLK]
    } else {
      return [list $cell $branch]
    }
  }
}

# Swap the plain flops of every shift group
set count [dict create]
set skipped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match sg13g2_df* $name]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
  lassign [clock_root $inst] root branch
  set group [expr {$root == "NULL" ? -1 : [mux_group $root]}]
  if {$twin == "NULL" || $group < 0} {
    incr skipped
    continue
  }

  # The twin has more pins, so the flop is made anew under its own name
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  odb::dbIntProperty_create $inst scan_group $group
  odb::dbStringProperty_create $inst scan_root [$root getName]
  odb::dbStringProperty_create $inst scan_branch [join [linsert $branch 0 [$root getName]] " "]
  if {[is_synchronizer $inst]} {
    odb::dbBoolProperty_create $inst scan_sync 1
  }
  dict incr count $group
}

foreach group [lsort -integer [dict keys $count]] {
  puts "Scan: group $group has [dict get $count $group] scan flops"
}
puts "Scan: $skipped flops outside the shift groups stay plain"
