# Bearing tap on spare cells

# Registers of the decision unit that the map reads, each held in its true polarity
proc true_register {name} {
  lassign [register $name] inst inverted
  if {$inverted} {
    error "ECO: $name is held inverted, which the map does not expect"
  }
  return $inst
}

set decision_registers {}
foreach lane {0 1 2 3} {
  lappend decision_registers "u_core.u_decision.burst_start\[$lane\]" "u_core.u_decision.step_valid\[$lane\]"
}

# Hold the start parity of each lane's burst
# The spare flop joins a leaf of the decision unit's ungated clock and its
# reset net, where each has room below the fanout limit of 8. It loads the
# service parity when the lane's burst start pulse comes.
set parity_loads {}
foreach lane {0 1 2 3} {
  set start [true_register "u_core.u_decision.burst_start\[$lane\]"]
  set flop [take_spare sg13g2_sdfrbpq_1 [centre $start]]
  set parity($lane) [odb::dbNet_create $block eco_lane${lane}_burst_parity]
  lappend new_nets $parity($lane)
  set mux [take_spare sg13g2_mux2_1 [centre $flop]]
  lappend parity_loads $mux
  join_pin $mux A0 $parity($lane)
  join_pin $mux S [pin_net $start Q]
  set load [odb::dbNet_create $block eco_lane${lane}_parity_load]
  lappend new_nets $load
  join_pin $mux X $load
  join_pin $flop D $load
  join_pin $flop CLK [nearest_net $decision_registers CLK 7 [centre $flop]]
  join_pin $flop RESET_B [nearest_net $decision_registers RESET_B 7 [centre $flop]]
  join_pin $flop Q $parity($lane)
  if {[driver_master [pin_net $flop SCE]] ne "sg13g2_tielo"} {
    error "ECO: the scan enable of [$flop getName] is not tied low"
  }
}

# Buffer the service parity once for the four lanes, among their loads
set point {0 0}
foreach mux $parity_loads {
  lassign [centre $mux] x y
  set point [list [expr {[lindex $point 0] + $x / 4}] [expr {[lindex $point 1] + $y / 4}]]
}
set parity_register [true_register u_core.u_decision.detect_parity]
set service_parity [gate eco_service_parity sg13g2_buf_4 $point [list A [pin_net $parity_register Q]] X]
foreach mux $parity_loads {
  join_pin $mux A1 $service_parity
}

foreach lane {0 1 2 3} {

  # Bits of the cursor-sample register, of which bit 1 is held inverted
  set eq "u_core.u_lane\[$lane\].u_eq"
  set point {0 0}
  for {set bit 0} {$bit < 5} {incr bit} {
    lassign [register "$eq.cursor_sample\[$bit\]"] inst inverted
    if {$inverted != ($bit == 1)} {
      error "ECO: bit $bit of $eq.cursor_sample has another polarity than the map assumes"
    }
    set s$bit [pin_net $inst Q]
    lassign [centre $inst] x y
    set point [list [expr {[lindex $point 0] + $x / 5}] [expr {[lindex $point 1] + $y / 5}]]
  }

  # Add one to the tap where the start parity equals the cursor's parity, up to tap 31
  set p $parity($lane)
  set name eco_lane$lane
  set nq0 [gate ${name}_nq0 sg13g2_inv_1 $point [list A $s0] Y]
  set n34 [gate ${name}_n34 sg13g2_nand2_1 $point [list A $s3 B $s4] Y]
  set a [gate ${name}_a sg13g2_nor2_1 $point [list A $s1 B $n34] Y]
  set npq [gate ${name}_npq sg13g2_nand2_1 $point [list A $p B $s0] Y]
  set c1 [gate ${name}_c1 sg13g2_a21oi_1 $point [list A1 $a A2 $s2 B1 $npq] Y]
  set e0 [gate ${name}_tap0 sg13g2_a21oi_1 $point [list A1 $p A2 $nq0 B1 $c1] Y]
  set nc1 [gate ${name}_nc1 sg13g2_inv_1 $point [list A $c1] Y]
  set e1 [gate ${name}_tap1 sg13g2_xnor2_1 $point [list A $s1 B $nc1] Y]
  set c2 [gate ${name}_c2 sg13g2_nor2_1 $point [list A $s1 B $nc1] Y]
  set e2 [gate ${name}_tap2 sg13g2_xor2_1 $point [list A $s2 B $c2] X]
  set nc3 [gate ${name}_nc3 sg13g2_nand2_1 $point [list A $c2 B $s2] Y]
  set e3 [gate ${name}_tap3 sg13g2_xnor2_1 $point [list A $s3 B $nc3] Y]
  set ns3 [gate ${name}_ns3 sg13g2_inv_1 $point [list A $s3] Y]
  set c4 [gate ${name}_c4 sg13g2_nor2_1 $point [list A $nc3 B $ns3] Y]
  set e4 [gate ${name}_tap4 sg13g2_xor2_1 $point [list A $s4 B $c4] X]

  # Feed the tap comparator from the new bits
  set valid [lindex [register $eq.curs_valid] 0]
  set valid_name [string map {\\ {}} [$valid getName]]
  foreach bit {0 1 2 3 4} tap [list $e0 $e1 $e2 $e3 $e4] {
    move_loads [set s$bit] $tap $valid_name
  }
}
