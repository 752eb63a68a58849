# Conversano-USBL floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set target_utilization 0.52
set frozen_used 2353535.0
set corner_size 250.0
set core_ring_gap 30.0
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set channel_density 0.60

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Scan twin of a plain flop, or NULL
proc scan_twin {master} {
  set name [$master getName]
  if {![string match sg13g2_df* $name]} {
    return NULL
  }
  return [[ord::get_db] findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Size the core before the floorplan exists
if {[llength [$block getRows]] == 0} {
  set cell_area 0.0
  set scan_growth 0.0
  set macro_area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + [master_area $master]}]
      set twin [scan_twin $master]
      if {$twin != "NULL"} {
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
        incr flops
      }
    }
  }

  # Size the core from the netlist of the RTL freeze, whose cells after scan plus memories
  # fill the target share of the core less the corner. The outline has stayed fixed since,
  # so a later netlist fills a larger share.
  set used [expr {$cell_area + $scan_growth + $macro_area}]
  set side [expr {sqrt($frozen_used / $target_utilization + $corner_size * $corner_size)}]

  # Snap the core to the site grid, whose rows also fall on the tracks
  set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set ring [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH) + $core_ring_gap}]
  set core_x0 [snap_up $ring $site_width]
  set core_y0 [snap_up $ring $row_height]
  set core_width [snap_up $side $site_width]
  set core_height [snap_up $side $row_height]
  set die [expr {int(ceil(max($core_x0 + $core_width, $core_y0 + $core_height) + $ring))}]

  set ::env(DIE_AREA) "0 0 $die $die"
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 \
    [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
  puts [format "Floorplan: cells %.0f um2 (%d flops, scan adds %.0f um2), memories %.0f um2" \
    $cell_area $flops $scan_growth $macro_area]
  puts [format "Floorplan: core %.2f x %.2f um for %.0f%% of the frozen netlist's %.0f um2, die %d um" \
    $core_width $core_height [expr {100 * $target_utilization}] $frozen_used $die]
  puts [format "Floorplan: this netlist fills %.2f%% of the core less the corner" \
    [expr {100.0 * $used / ($core_width * $core_height - $corner_size * $corner_size)}]]
  return
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Pads by name: u_<side>_<number>_<port or supply>, numbered clockwise along
# each side (north from west to east, east from north to south, south from
# east to west, west from south to north)
set rows {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST}
set pads_of_side [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  if {![regexp {^u_(north|east|south|west)_([0-9]+)_} [$inst getName] -> side number]} {
    utl::error FLW 901 "Pad [$inst getName] does not name its side and place"
  }
  dict lappend pads_of_side $side [list [scan $number %d] $inst]
}

# Spread each side's pads evenly over its row
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_length [expr {$die - 2 * $row_start}]
set pad_width [expr {double([[[lindex [dict get $pads_of_side north] 0 1] getMaster] getWidth]) / $dbu}]
dict for {side row} $rows {
  set pads [lsort -integer -index 0 [dict get $pads_of_side $side]]
  set count [llength $pads]
  if {$count != 15} {
    utl::error FLW 902 "The $side side has $count pads, not 15"
  }
  set pitch [expr {$row_length / $count}]
  foreach pad $pads {
    lassign $pad number inst
    set slot [expr {$side in {north west} ? $number - 1 : $count - $number}]
    set location [expr {$row_start + ($slot + 0.5) * $pitch - $pad_width / 2}]
    place_pad -row $row -location $location [$inst getName]
  }
  puts "Floorplan: [llength $pads] pads on the $side side"
}

# Corners, fillers and bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] $pads
remove_io_rows

# Memories by master and instance path
set taps {}
set rings {}
set store NULL
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match RM_IHPSG13_1P_512x32* $master_name]
      && [regexp {u_lane\[?([0-9]+)\]?[./](.*)} $name -> lane rest]} {
    if {[string match *u_taps* $rest]} {
      dict set taps $lane $inst
    } elseif {[string match *u_ring* $rest]} {
      dict set rings $lane $inst
    }
  } elseif {[string match RM_IHPSG13_1P_256x32* $master_name] && [string match *u_store* $name]} {
    set store $inst
  }
}
if {[dict size $taps] != 4 || [dict size $rings] != 4 || $store == "NULL"} {
  utl::error FLW 904 "Expected four tap stores, four sample rings and the shared store"
}
set sram [[dict get $taps 0] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set store_width [expr {double([[$store getMaster] getWidth]) / $dbu}]
set store_height [expr {double([[$store getMaster] getHeight]) / $dbu}]

# Cell area under a hierarchy prefix, with scan flops counted at their twin's size
proc unit_area {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      set twin [scan_twin $master]
      set area [expr {$area + [master_area [expr {$twin == "NULL" ? $master : $twin}]]}]
    }
  }
  return $area
}

# Lane channel: the largest lane datapath at the channel density across a
# column as wide as the memory plus a margin on each side
set column_width [expr {$sram_width + 2 * 22.0}]
set lane_area 0.0
dict for {lane inst} $taps {
  regexp {^(.*u_lane\[?[0-9]+\]?)[./]} [string map {\\ ""} [$inst getName]] -> prefix
  set lane_area [expr {max($lane_area, [unit_area "^[string map {. \\. [ \\[ ] \\]} $prefix]\[./\]"])}]
}
set channel [expr {$lane_area / ($channel_density * $column_width)}]

# Keep 400 um of centre band for the shared store, its halo and pin channel,
# and the decision unit. A lane that outgrows its channel spills beside it.
set centre_band_least 400.0
set core_height [expr {$core_y1 - $core_y0}]
set channel [expr {min($channel, ($core_height - $centre_band_least) / 2 - 2 * $sram_height)}]
set lane_block [expr {2 * $sram_height + $channel}]

# West band: ADC interface and down-converter at the channel density
set ddc_area [unit_area {u_core[./]u_(ddc|adc)[./]}]
set west_band [expr {max(200.0, $ddc_area / ($channel_density * ($core_y1 - $core_y0)))}]

set core_width [expr {$core_x1 - $core_x0}]
set centre_column [expr {$core_width - $west_band - 2 * $column_width - $corner_size}]
set centre_band [expr {$core_height - 2 * $lane_block}]
puts [format "Floorplan: lane %.0f um2, channel %.0f um, lane block %.0f um, centre band %.0f um" \
  $lane_area $channel $lane_block $centre_band]
puts [format "Floorplan: west band %.0f um (%.0f um2), lane columns %.0f um, centre column %.0f um" \
  $west_band $ddc_area $column_width $centre_column]
if {$centre_column < $halo || $centre_band < $store_height + 2 * $halo} {
  utl::error FLW 905 "Core too small for the lane blocks"
}

# Lane columns: lanes 0 and 2 west of the centre column, 1 and 3 east of it
set column_x [dict create \
  0 [expr {$core_x0 + $west_band + ($column_width - $sram_width) / 2}] \
  1 [expr {$core_x1 - $corner_size - $column_width + ($column_width - $sram_width) / 2}]]
set column_x [dict merge $column_x [dict create 2 [dict get $column_x 0] 3 [dict get $column_x 1]]]

# Tap store on top with pins down, sample ring below with pins up
foreach lane {0 1 2 3} {
  set x [dict get $column_x $lane]
  set top [expr {$lane < 2 ? $core_y1 : $core_y0 + $lane_block}]
  place_macro -macro_name [[dict get $taps $lane] getName] -orientation R0 \
    -location [list $x [expr {$top - $sram_height}]]
  place_macro -macro_name [[dict get $rings $lane] getName] -orientation MX \
    -location [list $x [expr {$top - $lane_block}]]
}

# Shared store above the lower lanes' tap stores, pins up toward the feedback
# engine and the decision unit, which placement puts above it
set centre_x [expr {$core_x0 + $west_band + $column_width + $centre_column / 2}]
place_macro -macro_name [$store getName] -orientation MX \
  -location [list [expr {$centre_x - $store_width / 2}] [expr {$core_y0 + $lane_block + $halo}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Reserved corner: no cells and no wires below TopMetal1
set corner [list [expr {$core_x1 - $corner_size}] [expr {$core_y1 - $corner_size}] $core_x1 $core_y1]
create_blockage -region $corner
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    {*}[lmap value $corner {expr {round($value * $dbu)}}]
}
