# Clock trees

set ::clock_block [ord::get_db_block]
set ::clock_dbu [$::clock_block getDbUnitsPerMicron]

# Leaves drive eight pins at most, as the library's fanout limit asks. A
# slew aim of 100 ps at the slow corner keeps the typical corner well under
# its 150 ps limit; sharper edges cost a third more clock power, which the
# grid's IR drop cannot spare.
set ::clock_tree_args {-sink_clustering_size 8 -sink_clustering_max_diameter 60
                       -max_skew 0.15 -max_slew 0.1}

# A gate's registers lie spread over its unit, so leaves of at most 60 um
# clocked four registers on average. Leaves of up to 120 um below the gates
# clock near six, for a quarter less leaf area, and the tighter skew aim
# keeps the gated subtrees within the spread of the free registers.
set ::gated_tree_args {-sink_clustering_size 8 -sink_clustering_max_diameter 120
                       -max_skew 0.08 -max_slew 0.1}

# Instances whose names, without escapes, match a pattern
proc clock_insts {pattern} {
  set found {}
  foreach inst [$::clock_block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 940 "[$inst getName] drives no net"
}

# Core-side net of a clock pad
proc clock_pad_net {port} {
  set bterm [$::clock_block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      return [clock_output_net $inst]
    }
  }
  utl::error FLW 941 "No pad on clock port $port"
}

# Register and memory clock pins below a net, through the tree's buffers and
# inverters and through the functional clock gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} {
        lappend nets [clock_output_net $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc clock_pin {iterm} {
  return [get_pins [string map {\\ \\\\} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Mean, earliest and latest rising arrival at a list of clock pins
proc clock_arrivals {iterms} {
  set values {}
  foreach iterm $iterms {
    lappend values [get_property [clock_pin $iterm] arrival_max_rise]
  }
  if {[llength $values] == 0} {
    utl::error FLW 942 "No clock pins to time"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Put delay cells in front of the given pins until the sinks behind them
# arrive, on their mean or at the earliest, no earlier than the target less
# a tolerance
proc clock_pad_branch {pins sinks target name {measure mean}} {
  for {set step 0} {$step < 16} {incr step} {
    estimate_parasitics -placement
    set mean [lindex [clock_arrivals $sinks] [expr {$measure eq "earliest" ? 1 : 0}]]
    set gap [expr {$target - $mean}]
    if {$gap < 0.04} {
      break
    }
    set cell [expr {$gap > 0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
    set box [[lindex $pins 0] getBBox]
    set location [list [expr {[$box xMin] / double($::clock_dbu)}] [expr {[$box yMin] / double($::clock_dbu)}]]
    puts [format "Clock: %s arrives %.3f ns against %.3f ns, adding %s" $name $mean $target $cell]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $pins {clock_pin $pin}] -load_pins_on_diff_nets \
                  -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net]
    set inst [$::clock_block findInst $buffer]
    if {$inst == "NULL"} {
      set inst [$::clock_block findInst [get_full_name $buffer]]
    }
    set pins [list [$inst findITerm A]]
  }
  puts [format "Clock: %s arrives %.3f ns against %.3f ns after %d delay cells" $name $mean $target $step]
}

# Move every tree buffer whose loads all lie in the west band's region to
# the middle of its loads, leaves first, and make it a member of the region.
# The tree builder put the band's buffers east of the region, on average
# 360 um from the registers of their leaves, so the leaves' slew reached
# 240 ps and the down-converter's registers were clocked 0.7 ns late.
proc clock_into_band {} {
  set band [$::clock_block findRegion west_band]
  if {$band == "NULL"} {
    utl::error FLW 944 "No west band region"
  }
  set moved 0
  for {set pass 0} {$pass < 16} {incr pass} {
    set moved_now 0
    foreach inst [$::clock_block getInsts] {
      if {![string match clkbuf* [$inst getName]] || [$inst getRegion] != "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [[clock_output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set x 0.0
      set y 0.0
      set inside 1
      foreach load $loads {
        if {[$load getRegion] == "NULL" || [[$load getRegion] getName] ne "west_band"} {
          set inside 0
          break
        }
        set box [$load getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      if {!$inside} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {round($x / [llength $loads] - ([$box xMax] - [$box xMin]) / 2.0)}]
      set y [expr {round($y / [llength $loads] - ([$box yMax] - [$box yMin]) / 2.0)}]
      $inst setLocation $x $y
      $band addInst $inst
      incr moved_now
    }
    incr moved $moved_now
    if {$moved_now == 0} {
      break
    }
  }
  detailed_placement
  puts "Clock: $moved tree buffers moved into the west band"
}

# Put each functional clock gate beside the first buffer of the tree below
# it. The tree builder puts that buffer in the middle of the tree, often
# hundreds of um from the gate, and the gate's weak output then took 0.55 ns
# to drive the wire (the down-converter's ring gates, at the slow corner).
proc clock_gates_to_trees {} {
  set moved 0
  foreach gate [$::clock_block getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[clock_output_net $gate] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match clkbuf* [[lindex $loads 0] getName]]} {
      continue
    }
    lassign [[lindex $loads 0] getLocation] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
    incr moved
  }
  detailed_placement
  puts "Clock: $moved clock gates moved beside the first buffer of their trees"
}

# Print insertion and spread of a set of sinks
proc clock_report {label sinks} {
  lassign [clock_arrivals $sinks] mean earliest latest
  puts [format "Clock: %-28s %5d pins  insertion %.3f to %.3f ns  mean %.3f  skew %.3f" \
          $label [llength $sinks] $earliest $latest $mean [expr {$latest - $earliest}]]
}

# Find the clock structure
set group_muxes {}
foreach group {0 1 2 3} {
  set mux [clock_insts "u_core.u_test_ctrl.g_group\\\[$group\\\].u_clk_mux.*"]
  if {[llength $mux] != 1} {
    utl::error FLW 943 "Shift group $group has [llength $mux] clock muxes"
  }
  lappend group_muxes [lindex $mux 0]
}
set sck_muxes [clock_insts "u_core.u_test_ctrl.g_group*.u_sck_mux.*"]
set shift_gates [clock_insts "u_core.u_test_ctrl.g_shift*.u_gate.u_cell"]
set root_cells [concat $group_muxes $sck_muxes $shift_gates \
                  [clock_insts "u_core.u_test_ctrl.stagger*"] \
                  [clock_insts "u_core.u_test_ctrl.scan_en_retimed*"] \
                  [clock_insts "u_core.u_test_ctrl.u_reset_sync.*"]]

# Take along the inverter in front of a root cell's clock pin, which the
# flow's tree step put beside that cell
foreach inst $root_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
        lappend root_cells [$driver getInst]
      }
    }
  }
}
set clk_net [clock_pad_net clk]
set tclk_net [clock_pad_net tclk]
set sck_net [clock_pad_net spi_sck]

# Find the root: the middle of the core, moved off the shared store and its
# halo to the side nearer the registers
set core [$::clock_block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set sink_y {}
foreach mux $group_muxes {
  foreach iterm [clock_sinks [clock_output_net $mux]] {
    lappend sink_y [[[$iterm getInst] getBBox] yMin]
  }
}
set sink_y [expr {[tcl::mathop::+ {*}$sink_y] / [llength $sink_y]}]
set halo [expr {45 * $::clock_dbu}]
foreach inst [$::clock_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {$root_x > [$box xMin] - $halo && $root_x < [$box xMax] + $halo &&
      $root_y > [$box yMin] - $halo && $root_y < [$box yMax] + $halo} {
    set below [expr {[$box yMin] - $halo - 20 * $::clock_dbu}]
    set above [expr {[$box yMax] + $halo}]
    set root_y [expr {abs($sink_y - $below) < abs($sink_y - $above) ? $below : $above}]
  }
}
puts [format "Clock: root at %.1f %.1f um" [expr {$root_x / double($::clock_dbu)}] [expr {$root_y / double($::clock_dbu)}]]

# Gather the group muxes, shift clock gates, stagger counter and reset
# synchronizer at the root, so that every group's tree starts from one point
set index 0
foreach inst $root_cells {
  $inst setLocation [expr {$root_x + ($index % 8) * 8 * $::clock_dbu}] \
                    [expr {$root_y + ($index / 8) * 4 * $::clock_dbu}]
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement

# Build a subtree below each functional clock gate first. The group trees
# are built after them, so that each gate is a leaf whose insertion below it
# the group's tree balances against the group's free registers; built in
# one call, the gates were balanced as plain sinks and their registers came
# 0.6 to 1.0 ns late.
set gated_nets {}
foreach inst [$::clock_block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gated_nets [clock_output_net $inst]
  }
}
puts "Clock: [llength $gated_nets] functional clock gates"
clock_tree_synthesis {*}$::gated_tree_args -clk_nets [lmap net $gated_nets {$net getName}]
clock_into_band
clock_gates_to_trees

# Build one tree below each group mux, and one below each SPI clock mux
set group_nets [lmap mux $group_muxes {clock_output_net $mux}]
set sck_group_nets [lmap mux $sck_muxes {clock_output_net $mux}]
clock_tree_synthesis {*}$::clock_tree_args \
  -clk_nets [lmap net [concat $group_nets $sck_group_nets] {$net getName}]

clock_into_band

# Build the trunks from the pads to the root. The tree builder balances the
# clk trunk's branches into the four group trees against each other.
clock_tree_synthesis {*}$::clock_tree_args \
  -clk_nets [list [$clk_net getName] [$tclk_net getName] [$sck_net getName]]

# Time the functional clocks alone while balancing
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set group_sinks [lmap net $group_nets {clock_sinks $net}]
set clk_sinks [concat {*}$group_sinks]
set clk_mean [lindex [clock_arrivals $clk_sinks] 0]

# Bring the reset synchronizer, which clk reaches without a group mux, to the
# groups' mean arrival, since its output meets their registers
set sync_pins {}
foreach iterm [clock_sinks $clk_net] {
  if {[string match "u_core.u_test_ctrl.u_reset_sync.*" [[$iterm getInst] getName]]} {
    lappend sync_pins $iterm
  }
}
clock_pad_branch $sync_pins $sync_pins $clk_mean reset_sync_clock

# Bring each memory's clock pins to within 0.05 ns of its unit's registers.
# The tree builder may clock a memory early, and the memories' input hold
# and the skew limit both count against that. With the gated subtrees the
# routed layout read up to 0.11 ns more than this estimate (lane 3's ring
# 0.209 ns early against the limit of 0.2 ns with an aim of 0.1 ns).
foreach sinks $group_sinks {
  set memories [dict create]
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend memories [[$iterm getInst] getName] $iterm
    }
  }
  dict for {memory pins} $memories {
    set unit [join [lrange [split [string map {\\ ""} $memory] .] 0 1] .]
    set registers {}
    foreach iterm $sinks {
      set name [string map {\\ ""} [[$iterm getInst] getName]]
      if {[string first "$unit." $name] == 0 && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    set target [expr {[lindex [clock_arrivals $registers] 0] - 0.05}]
    clock_pad_branch $pins $pins $target [string map {. _ \\ "" [ "" ] ""} $unit]_memory_clock earliest
  }
}

# Bring each gated subtree whose earliest register arrives more than 0.15 ns
# ahead of the clock's mean up to 0.1 ns ahead of it. The tree builder
# balances a gate only as one leaf of its group, so a small gated bank near
# the root came 0.4 ns ahead of the mean and set the domain's skew.
estimate_parasitics -placement
foreach gate [$::clock_block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks [clock_sinks [clock_output_net $gate]]
  if {[llength $sinks] == 0} {
    continue
  }
  if {[lindex [clock_arrivals $sinks] 1] < $clk_mean - 0.15} {
    clock_pad_branch [list [$gate findITerm CLK]] $sinks [expr {$clk_mean - 0.1}] \
      [string map {. _ \\ "" [ "" ] ""} [$gate getName]]_clock earliest
  }
}
unset_case_analysis [get_ports test_mode]

# Bring the SPI registers of each shift group to that group's arrival while
# shifting: both muxes take the same shift clock at the root, so the SPI
# mux's shift input gets the difference of the two trees as delay
set_case_analysis 1 [get_ports test_mode]
foreach mux [concat $group_muxes $sck_muxes] {
  set_case_analysis 1 [clock_pin [$mux findITerm S]]
}
estimate_parasitics -placement
foreach sck_mux $sck_muxes {
  regexp {g_group\\?\[(\d)\\?\]} [$sck_mux getName] -> group
  set target [lindex [clock_arrivals [lindex $group_sinks $group]] 0]
  clock_pad_branch [list [$sck_mux findITerm A1]] [clock_sinks [clock_output_net $sck_mux]] \
    $target shift_sck${group}_clock
}
estimate_parasitics -placement
foreach group {0 1 2 3} sinks $group_sinks {
  clock_report "shift_clk$group group $group" $sinks
}
foreach mux $sck_muxes {
  clock_report "shift [$mux getName]" [clock_sinks [clock_output_net $mux]]
}
foreach mux [concat $group_muxes $sck_muxes] {
  unset_case_analysis [clock_pin [$mux findITerm S]]
}
unset_case_analysis [get_ports test_mode]

# Report the functional trees
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
foreach group {0 1 2 3} sinks $group_sinks {
  clock_report "clk group $group" $sinks
}
clock_report "clk all" [concat $clk_sinks $sync_pins]
clock_report "spi_sck all" [concat {*}[lmap net $sck_group_nets {clock_sinks $net}]]
unset_case_analysis [get_ports test_mode]

# Repair setup and hold with the trees in place. The flow's own repair is
# skipped because it runs before this script.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
