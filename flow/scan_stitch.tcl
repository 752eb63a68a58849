# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {50 * $dbu}]

proc property {inst name} {
  foreach kind {Int String Bool} {
    set found [odb::db${kind}Property_find $inst $name]
    if {$found != "NULL"} {
      return [$found getValue]
    }
  }
  return ""
}

# Net at a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

# Source of a net through buffers and inverters: the first net that other
# logic drives, the number of inversions up to it, and the last net on the
# way with the polarity of the one given
proc source_net {net} {
  set inversions 0
  set same $net
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return [list $net $inversions $same]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf* $master]} {
      return [list $net $inversions $same]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$inversions % 2 == 0} {
      set same $net
    }
  }
}

# Pad of a port
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error FLW 920 "No port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 921 "No pad on port $port"
}

# Scan flops by group, with their places and clock branches
set groups [dict create]
set roots {}
foreach inst [$block getInsts] {
  set group [property $inst scan_group]
  if {$group eq ""} {
    continue
  }
  set box [$inst getBBox]
  set branch [property $inst scan_branch]
  dict lappend groups $group [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $branch [expr {[property $inst scan_sync] eq "1"}]]
  lappend roots [property $inst scan_root]
}
if {[dict size $groups] != 4} {
  utl::error FLW 922 "Expected four shift groups, found [dict size $groups]"
}

# Retimed scan enable: the select of the group clock muxes, which pass the
# shift clock on A1
set enable NULL
set enable_source {}
foreach root [lsort -unique $roots] {
  set mux [$block findInst $root]
  lassign [source_net [[$mux findITerm S] getNet]] source inversions same
  set key [list $source [expr {$inversions % 2}]]
  if {$enable != "NULL" && $key != $enable_source} {
    utl::error FLW 923 "Clock mux $root is not selected by the retimed scan enable"
  }
  if {$enable == "NULL"} {
    set enable $same
    set enable_source $key
  }
  set functional [lindex [source_net [[$mux findITerm A0] getNet]] 0]
  set from_pad 0
  foreach iterm [$functional getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isPad]} {
      set from_pad 1
    }
  }
  if {!$from_pad} {
    utl::error FLW 924 "Clock mux $root does not pass a pad clock on A0"
  }
}
puts "Scan: enable net [$enable getName]"

# Order one chain: branch by branch, each in strips of 50 um, serpentine
proc order_chain {flops strip} {
  set by_branch [dict create]
  foreach flop $flops {
    dict lappend by_branch [lindex $flop 3] $flop
  }
  set branches [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
    [lmap {key value} $by_branch {list $key $value}]]
  set segments {}
  foreach branch $branches {
    set members [lindex $branch 1]
    set y0 [tcl::mathfunc::min {*}[lmap flop $members {lindex $flop 2}]]
    set keyed {}
    foreach flop $members {
      set row [expr {([lindex $flop 2] - $y0) / $strip}]
      set x [lindex $flop 1]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    lappend segments [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
  }
  return $segments
}

# Keep synchronizer flops off both ends of a chain
proc move_sync_off_ends {segments} {
  foreach end {first last} {
    set index [expr {$end eq "first" ? 0 : [llength $segments] - 1}]
    set segment [lindex $segments $index]
    set edge [expr {$end eq "first" ? 0 : [llength $segment] - 1}]
    if {![lindex $segment $edge 4]} {
      continue
    }
    set plain -1
    for {set i 0} {$i < [llength $segment]} {incr i} {
      if {![lindex $segment $i 4] && ($plain < 0 || $end eq "last")} {
        set plain $i
      }
    }
    if {$plain < 0} {
      utl::error FLW 925 "A chain has only synchronizer flops at its $end end"
    }
    set held [lindex $segment $edge]
    lset segment $edge [lindex $segment $plain]
    lset segment $plain $held
    lset segments $index $segment
  }
  return $segments
}

# Tie cell for a lockup latch's reset
proc tie_high {name x y} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] $name]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm L_HI] connect $net
  return $net
}

# Split points {x y object} into clusters of at most size points, halving
# each cluster across its longer side
proc clusters {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -index $axis -integer $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [clusters [lrange $sorted $half end] $size]]
}

# Buffer tree from a net to a list of {x y iterm} sinks, eight loads a
# buffer as the library's fanout limit asks
proc buffer_tree {root sinks prefix} {
  set block [ord::get_db_block]
  set level 0
  while {[llength $sinks] > 8} {
    incr level
    set master [[ord::get_db] findMaster [expr {$level == 1 ? "sg13g2_buf_2" : "sg13g2_buf_8"}]]
    set next {}
    set index 0
    foreach cluster [clusters $sinks 8] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 0}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $net
      foreach sink $cluster {
        [lindex $sink 2] connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    puts "Scan: [llength $next] enable buffers at level $level"
    set sinks $next
  }
  foreach sink $sinks {
    [lindex $sink 2] connect $root
  }
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set enable_sinks {}
set chains_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
foreach group [lsort -integer [dict keys $groups]] {
  set flops [dict get $groups $group]

  # Split the group in two halves across its longer side
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -index $axis -integer $flops]
  set half [expr {[llength $sorted] / 2}]

  foreach part {0 1} members [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set chain [expr {2 * $group + $part}]
    set segments [move_sync_off_ends [order_chain $members $strip]]

    # Scan input pad to the first flop, flop to flop, last flop to the output pad
    set in_pad [port_pad "scan_in\[$chain\]"]
    set out_pad [port_pad "scan_out\[$chain\]"]
    set previous [pin_net $in_pad p2c]
    set previous_inst NULL
    set order {}
    set segment_index 0
    foreach segment $segments {
      if {$segment_index > 0} {
        # Lockup latch where the chain passes to another clock branch: it
        # opens while the launching clock is low, so data moves half a
        # cycle later and no hold race is left between the branches.
        set box [$previous_inst getBBox]
        set name "scan_lockup_${chain}_$segment_index"
        set latch [odb::dbInst_create $block $latch_master $name]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect [tie_high "${name}_tie" [$box xMin] [$box yMin]]
        set previous [pin_net $latch Q]
        lappend order "lockup $name"
        incr lockups
      }
      foreach flop $segment {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        lappend enable_sinks [list [lindex $flop 1] [lindex $flop 2] [$inst findITerm SCE]]
        set previous [pin_net $inst Q]
        set previous_inst $inst
        lappend order "flop [string map {\\ ""} [$inst getName]]"
      }
      incr segment_index
    }

    # Take the output pad off its tie and drop the tie if nothing else reads it
    set out_pin [$out_pad findITerm c2p]
    set old [$out_pin getNet]
    $out_pin disconnect
    $out_pin connect $previous
    if {$old != "NULL"} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }

    set length [llength [lsearch -all $order "flop *"]]
    puts $chains_file "chain $chain group $group length $length scan_in scan_in\[$chain\] scan_out scan_out\[$chain\]"
    foreach line $order {
      puts $chains_file "  $line"
    }
    puts "Scan: chain $chain of group $group has $length flops and [expr {[llength $order] - $length}] lockup latches"
  }
}
close $chains_file

# Enable tree: the flops' scan enables hang on a tree of their own, so that
# the retimed enable reaches every group within its 6.25 ns
buffer_tree $enable $enable_sinks scan_enable
puts "Scan: $lockups lockup latches, chain order in $::env(RESULTS_DIR)/scan_chains.txt"
