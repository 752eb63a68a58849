# Reset trees

set ::reset_block [ord::get_db_block]

# The placement's repair buffers each datapath reset as a chain: the down-
# converter's reset reached its last registers through about 70 buffers, 8 ns
# after its mux, and missed recovery by 0.61 ns. Each datapath reset mux's net
# is stripped of those buffers and driven through a tree of buffers instead,
# each buffer beside the middle of at most eight loads.
set ::reset_fanout 8

# Loads of a net and the buffers between, seen through buffers
proc reset_loads {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

proc reset_pin {iterm} {
  return [get_pins [string map {\\ \\\\} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc reset_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [$::reset_block getDbUnitsPerMicron]
  return [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
}

# Split pins into groups of at most the fanout, by columns of x and then y
proc reset_groups {iterms} {
  set located {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend located [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set groups [expr {int(ceil([llength $iterms] / double($::reset_fanout)))}]
  set columns [expr {max(1, int(round(sqrt($groups))))}]
  set per_column [expr {int(ceil([llength $located] / double($columns)))}]
  set result {}
  set by_x [lsort -integer -index 1 $located]
  for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $::reset_fanout} {
      lappend result [lmap entry [lrange $column $first [expr {$first + $::reset_fanout - 1}]] {lindex $entry 0}]
    }
  }
  return $result
}

set reset_muxes {}
foreach inst [$::reset_block getInsts] {
  if {[string match "u_core.u_test_ctrl.g_dp_reset*.u_mux.u_cell" [string map {\\ ""} [$inst getName]]]} {
    lappend reset_muxes $inst
  }
}
if {[llength $reset_muxes] == 0} {
  utl::error FLW 950 "No datapath reset muxes"
}

set reset_index 0
foreach mux $reset_muxes {
  set net [[$mux findITerm X] getNet]
  lassign [reset_loads $net] loads buffers

  # Strip the chain's buffers
  if {[llength $buffers]} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
  }
  set net [[$mux findITerm X] getNet]

  # Build the tree from the loads up
  set level $loads
  set depth 0
  set added 0
  while {[llength $level] > $::reset_fanout} {
    set next {}
    set cell [expr {$depth == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    foreach group [reset_groups $level] {
      set name reset_tree_${reset_index}_${depth}
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $group {reset_pin $iterm}] \
                    -location [reset_centre $group] -buffer_name $name -net_name ${name}_net]
      set inst [$::reset_block findInst $buffer]
      if {$inst == "NULL"} {
        set inst [$::reset_block findInst [get_full_name $buffer]]
      }
      lappend next [$inst findITerm A]
      incr added
    }
    set level $next
    incr depth
  }
  puts [format "Reset: %s drives %d loads through %d buffers in %d levels, in place of %d buffers" \
          [$mux getName] [llength $loads] $added $depth [llength $buffers]]
  incr reset_index
}
