# Static IR drop of the core supplies

# Inputs from the environment: IR_STEP (power or grid), IR_LEFS, IR_DEF, IR_WORK and the
# step's own variables below
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
if {$::env(IR_STEP) eq "power"} {
  foreach lib $::env(IR_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flat names: the database and a pattern that must match one name exactly escape their
# brackets, while timing reports print them plain
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

if {$::env(IR_STEP) eq "power"} {

  # Power of each instance in one mode: IR_MODE, IR_PERIOD, IR_POWER, IR_SPEF or IR_WIRE_RC,
  # and IR_ACTIVITY (func) or IR_GROUP and IR_GROUP_CELLS (shift)
  set mode $::env(IR_MODE)
  set period $::env(IR_PERIOD)

  # Buffers and inverters, by master
  set passes_by_master [dict create]
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set passes_by_master [get_property $cell base_name] 1
    }
  }

  # The functional clock gates pass the shift clock too, since their test input holds them
  # open while the chains shift
  dict set passes_by_master sg13g2_slgcp_1 1

  # Instances that a clock reaches from a net through buffers, inverters and the given cells
  proc clock_network {start_nets through} {
    global passes_by_master
    set reached [dict create]
    set nets $start_nets
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set name [plain [$inst getName]]
          if {[dict exists $reached $name]} {
            continue
          }
          if {![dict exists $passes_by_master [[$inst getMaster] getName]] && $name ni $through} {
            continue
          }
          dict set reached $name 1
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set nets $next
    }
    return $reached
  }

  if {$mode eq "func"} {
    # Run from clk with the test inputs tied low, as on the board
    create_clock -name clk -period $period [get_ports clk]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  } else {
    set group $::env(IR_GROUP)
    set group_cells [split [string trim [read [open $::env(IR_GROUP_CELLS)]]] "\n"]

    # Shift clock gates and clock muxes, by their wrappers' instance names
    set gates {}
    set muxes {}
    foreach inst [$block getInsts] {
      set name [plain [$inst getName]]
      if {[regexp {u_test_ctrl\.g_shift\[([0-9])\]\.u_gate\.u_cell$} $name -> index]} {
        dict set gates $index $name
      } elseif {[regexp {u_test_ctrl\.g_group\[[0-9]\]\..*u_(clk|sck)_mux\.u_cell$} $name]} {
        lappend muxes $name
      }
    }
    if {[dict size $gates] != 4 || ![dict exists $gates $group]} {
      utl::error FLW 941 "Expected the four shift clock gates, found [dict size $gates]"
    }
    set gate [dict get $gates $group]

    # Fire one pulse of this group's shift clock in one test clock cycle. The test clock
    # reaches the four gates but passes none of them, so that the other groups stay still.
    create_clock -name shift_pulse -period $period [get_pins [escaped $gate]/GCLK]
    create_clock -name tclk -period $period [get_ports tclk]
    foreach other [dict values $gates] {
      set_disable_timing -from CLK -to GCLK [get_cells [escaped $other]]
    }
    set_case_analysis 1 [get_ports {test_mode scan_en}]

    # Find the group's clock tree and the test clock's net
    set gclk_net [[[$block findInst [escaped $gate]] findITerm GCLK] getNet]
    set tree [clock_network [list $gclk_net] $muxes]
    set tclk_nets {}
    foreach iterm [[[$block findBTerm tclk] getNet] getITerms] {
      dict set tree [plain [[$iterm getInst] getName]] 1
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend tclk_nets [$out getNet]
        }
      }
    }
    set tree [dict merge $tree [clock_network $tclk_nets {}]]
    dict set tree $gate 1

    # Check that the tree clocks every flop and latch of the group
    set missing 0
    foreach name $group_cells {
      set clocked 0
      foreach iterm [[$block findInst [escaped $name]] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [dict exists $tree [plain [[$driver getInst] getName]]]} {
            set clocked 1
          }
        }
      }
      if {!$clocked} {
        incr missing
      }
    }
    puts "final_ir: group $group, [llength $group_cells] flops and latches, [dict size $tree] clock cells, $missing not reached"
    if {$missing} {
      utl::error FLW 942 "$missing cells of group $group are not on its shift clock"
    }

    # Hold the scan enables high. A constant would count as low in the flops' conditional
    # energy tables, so their drivers are held at a duty of one instead.
    set enables [dict create]
    foreach name $group_cells {
      set enable [[$block findInst [escaped $name]] findITerm SCE]
      if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$enable getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          dict set enables "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]" 1
        }
      }
    }

    # Pulse the trees once, toggle half of the group's flops and latches, and hold the rest.
    # The trees are set pin by pin, since a clock gate's output would otherwise take the
    # activity of its enable rather than that of the clock defined on it.
    set toggling [dict create]
    foreach name $group_cells {
      dict set toggling $name 1
    }
    set pulsed {}
    set still {}
    set high {}
    set moving {}
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
      set pin_name [get_full_name $pin]
      set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      if {[dict exists $toggling $name]} {
        lappend moving $pin
      } elseif {[dict exists $enables $pin_name]} {
        lappend high $pin
      } elseif {[dict exists $tree $name]} {
        lappend pulsed $pin
      } else {
        lappend still $pin
      }
    }
    set_power_activity -input -density 0.0 -duty 0.5
    set_power_activity -pins $still -density 0.0 -duty 0.5
    if {[llength $high]} {
      set_power_activity -pins $high -density 0.0 -duty 1.0
    }
    set_power_activity -pins $pulsed -density [expr {2.0 / $period}] -duty 0.5
    set_power_activity -pins $moving -density [expr {0.5 / $period}] -duty 0.5
    puts "final_ir: [llength $moving] outputs toggle, [llength $pulsed] clock outputs pulse,\
      [llength $high] scan enables high, [llength $still] held"
  }

  # Wire loads
  if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
  } else {
    source $::env(IR_WIRE_RC)
    estimate_parasitics -placement
  }

  # Count the register clock pins whose slew is too slow to carry the clock. A net can switch
  # at most once per slew, so a layout without its clock tree under-counts the clock's power.
  if {$mode eq "func"} {
    set clocked [get_cells *]
  } else {
    set clocked [lmap name $group_cells {get_cells [escaped $name]}]
  }
  set clock_pins 0
  set slow 0
  foreach pin [get_pins -of_objects $clocked -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} {
      incr clock_pins
      if {[get_property $pin slew_max] > $period / 2.0} {
        incr slow
      }
    }
  }
  puts "final_ir: $slow of $clock_pins register clock pins too slow for the clock"

  # Find the instances in the west half of the core
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= [$core xMin] && $x < $middle && $y >= [$core yMin] && $y <= [$core yMax]} {
      dict set west [plain [$inst getName]] 1
    }
  }

  # Write each instance's power, once for each activity file in func mode (IR_ACTIVITY and
  # IR_POWER are then lists of equal length). The windows' files set the same pins, so each
  # replaces the one before it whole.
  set scene [sta::cmd_scene]
  set cells [get_cells *]
  set activities [expr {$mode eq "func" ? $::env(IR_ACTIVITY) : {none}}]
  foreach activity $activities power_file $::env(IR_POWER) {
    if {$mode eq "func"} {
      source $activity
    }
    report_power -digits 4
    set out [open $power_file w]
    set total 0.0
    set west_total 0.0
    foreach cell $cells {
      set name [get_full_name $cell]
      set power [lindex [sta::instance_power $cell $scene] 3]
      puts $out "$name\t$power"
      set total [expr {$total + $power}]
      if {[dict exists $west $name]} {
        set west_total [expr {$west_total + $power}]
      }
    }
    close $out
    puts [format "final_ir: %s power %.4f mW in %s, west half of the core %.4f mW" \
      $mode [expr {$total * 1e3}] $power_file [expr {$west_total * 1e3}]]
  }

} else {

  # Drop on each rail in each case: IR_SUPPLY, IR_SCALE, IR_RAILS, IR_SCENARIOS (pairs of
  # case and power file) and IR_FEED (the pads to feed, or empty for all)
  set supply $::env(IR_SUPPLY)
  set scale $::env(IR_SCALE)
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  # Find each rail's supply pads by the bond pads on the rail
  set pad_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
      lappend pad_cells $inst
    }
  }
  foreach rail $::env(IR_RAILS) {
    set net [$block findNet $rail]
    set sources [open $::env(IR_WORK)/$rail.sources w]
    set pads 0

    # Rail wires that reach out of the core ring, which join it to pad cells
    set ring {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getWireShapeType] eq "RING"} {
          lappend ring [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    if {![llength $ring]} {
      utl::error FLW 947 "$rail has no core ring"
    }
    set ring_x0 [tcl::mathfunc::min {*}[lmap {x0 y0 x1 y1} $ring {set x0}]]
    set ring_y0 [tcl::mathfunc::min {*}[lmap {x0 y0 x1 y1} $ring {set y0}]]
    set ring_x1 [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $ring {set x1}]]
    set ring_y1 [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $ring {set y1}]]
    set joins {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && ([$box xMin] < $ring_x0 || [$box yMin] < $ring_y0
                              || [$box xMax] > $ring_x1 || [$box yMax] > $ring_y1)} {
          lappend joins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    foreach iterm [$net getITerms] {
      set bond [$iterm getInst]
      if {[[$bond getMaster] getType] ne "COVER"} {
        continue
      }
      set box [$bond getBBox]
      set pad NULL
      foreach inst $pad_cells {
        set other [$inst getBBox]
        if {[$other xMin] <= [$box xMax] && [$box xMin] <= [$other xMax]
            && [$other yMin] <= [$box yMax] && [$box yMin] <= [$other yMax]} {
          set pad $inst
        }
      }
      if {$pad eq "NULL"} {
        utl::error FLW 943 "Bond pad [$bond getName] on $rail sits on no pad cell"
      }
      set pad_name [plain [$pad getName]]
      set master [[$pad getMaster] getName]
      set other [$pad getBBox]
      set nearest Inf
      foreach join $joins {
        lassign $join x0 y0 x1 y1
        set gap [expr {max(0, $x0 - [$other xMax], [$other xMin] - $x1)
                       + max(0, $y0 - [$other yMax], [$other yMin] - $y1)}]
        set nearest [expr {min($nearest, $gap)}]
      }
      puts [format "final_ir: pad %s %s has its nearest strap to the core ring %.1f um away" \
        $rail $pad_name [expr {$nearest / double($dbu)}]]
      if {$::env(IR_FEED) ne "" && $pad_name ni $::env(IR_FEED)} {
        puts "final_ir: pad $rail $pad_name $master unfed"
        continue
      }

      # Feed each pad where its bond wire lands, so that the pad ring's own supply bus and
      # its straps to the core ring are solved as part of the grid
      set top NULL
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        if {$layer eq [[$block getTech] findLayer TopMetal2]} {
          set top $rect
        }
      }
      if {$top eq "NULL"} {
        utl::error FLW 944 "Bond pad [$bond getName] has no TopMetal2 shape"
      }
      set x [expr {([$top xMin] + [$top xMax]) / 2.0 / $dbu}]
      set y [expr {([$top yMin] + [$top yMax]) / 2.0 / $dbu}]
      set size [expr {min([$top dx], [$top dy]) / double($dbu)}]
      puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $size [expr {$rail eq "VDD" ? $supply : 0.0}]]
      puts [format "final_ir: pad %s %s %s fed at (%.1f, %.1f)" $rail $pad_name $master $x $y]
      incr pads
    }
    close $sources
    if {$pads == 0} {
      utl::error FLW 945 "No supply pad feeds $rail"
    }
  }

  # Set every instance's power and solve each rail. The pads' own current is left out, since
  # it flows in the pad ring and not through the core grid.
  foreach {scenario power_file} $::env(IR_SCENARIOS) {
    set total 0.0
    set left_out 0.0
    set count 0
    set file [open $power_file]
    while {[gets $file line] >= 0} {
      lassign [split $line "\t"] name power
      set inst [$block findInst [escaped $name]]
      if {$inst eq "NULL"} {
        utl::error FLW 946 "$power_file names $name, which the layout lacks"
      }
      set power [expr {$power * $scale}]
      if {[[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "COVER"} {
        set left_out [expr {$left_out + $power}]
        continue
      }
      set_pdnsim_inst_power -inst [escaped $name] -power $power
      set total [expr {$total + $power}]
      incr count
    }
    close $file
    foreach rail $::env(IR_RAILS) {
      puts [format "final_ir: solve %s %s, %d instances, %.4f mW, pads %.4f mW left out" \
        $scenario $rail $count [expr {$total * 1e3}] [expr {$left_out * 1e3}]]
      analyze_power_grid -net $rail -vsrc $::env(IR_WORK)/$rail.sources \
        -voltage_file $::env(IR_WORK)/$scenario.$rail.voltage
    }
  }
}
