# Synthesis of conversano_chip

# Take a setting from the environment: NUM_LANES, SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set top [setting SYNTH_TOP conversano_chip]
set lanes [setting NUM_LANES 4]
set out [file normalize [file join $root [setting SYNTH_OUT build/synth]]]
file mkdir $out
puts "synth: $top, NUM_LANES $lanes, into $out"

set_thread_count 4

# slow corner libraries, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
read_liberty {*}$libs

# wires from the kit's layers, not the library's wire load model
read_lef \
    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_io/lef/sg13g2_io.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Bar the pads, which would else serve as buffers, and the cells that the layout flow bars.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register under its own name and polarity, so that the sign-off check against the RTL
# and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units as modules for the counts; logic is still optimised across their borders.
set_keep_hierarchy -all -across

# read the ordered source list
set list [file join $root [setting SYNTH_FILES rtl/files.f]]
set sources {}
set includes {}
set handle [open $list r]
foreach line [split [read $handle] \n] {
    regsub {(//|#).*} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.+)$} $word -> dir]} {
            foreach one [split [string trimright $dir +] +] { lappend includes [file join $root $one] }
            continue
        }
        set path [file join $root $word]
        if {![file exists $path]} { set path [file join [file dirname $list] $word] }
        if {![file exists $path]} { error "synth: $word of [file tail $list] is missing" }
        lappend sources $path
    }
}
close $handle
puts "synth: [llength $sources] source files"

set options [list -top $top]
foreach dir $includes { lappend options -include $dir }
lappend options -parameter NUM_LANES=$lanes
read_rtl {*}$options {*}$sources

# functional constraints at 8.68 ns
set sdc [file join $root [setting SYNTH_SDC constraints/func.sdc]]
read_sdc $sdc

# Keep every pad, also those whose core side nothing reads before the scan chains are stitched.
set pads [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*" *]
puts "synth: [llength $pads] pads kept"
if {[llength $pads]} { set_dont_touch $pads }

synthesize -stages $out/stages

# Write one flat module whose cell names begin with their unit's path, as layout and sign-off read it.
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_memories > $out/memories.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -as_given -path_count 20 -format end > $out/timing_end.txt
report_checks -as_given -path_count 5 > $out/timing.txt
report_wns -as_given >> $out/timing.txt
report_tns -as_given >> $out/timing.txt
write_register_record -flat $out/registers.tsv

# count cells by unit: the top's own cells, then each instance of the core
array set count {}
set units {}
foreach cell [get_cells *] {
    set parts [split [string map {/ .} [get_full_name $cell]] .]
    if {[lindex $parts 0] ne "u_core"} {
        set unit (top)
    } elseif {[llength $parts] > 2} {
        set unit [lindex $parts 1]
    } else {
        set unit (core)
    }
    if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} {
        set kind pads
    } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind macros
    } else {
        set kind cells
    }
    if {$unit ni $units} {
        lappend units $unit
        foreach one {cells macros pads} { set count($unit,$one) 0 }
    }
    incr count($unit,$kind)
}

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-24s %10s %8s %6s" unit cells macros pads]
foreach one {cells macros pads} { set total($one) 0 }
foreach unit [lsort $units] {
    puts $report [format "%-24s %10d %8d %6d" $unit $count($unit,cells) $count($unit,macros) $count($unit,pads)]
    foreach one {cells macros pads} { incr total($one) $count($unit,$one) }
}
puts $report [format "%-24s %10d %8d %6d" total $total(cells) $total(macros) $total(pads)]
set instances [expr {$total(cells) + $total(macros)}]
puts $report "instances without pads: $instances (NUM_LANES $lanes)"
close $report
puts "synth: $instances instances ($total(cells) cells, $total(macros) macros, $total(pads) pads)"
