#!/usr/bin/env tclsh
# Equivalence of a netlist with the RTL

# Take a setting from the environment: NUM_LANES, EQUIV_OUT.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh tools/eqcheck.tcl NETLIST \[STAGES\]"
    exit 2
}
set root [file normalize [file join [file dirname [info script]] ..]]
set netlist [file normalize [lindex $argv 0]]
set stages [expr {[llength $argv] > 1 ? [file normalize [lindex $argv 1]] : ""}]
set lanes [setting NUM_LANES 4]
set name [file rootname [file tail $netlist]]
cd $root

# The checker refuses a path through a link and inputs in its own folder, so it works in the
# real folder with its inputs one below.
set work [file normalize [setting EQUIV_OUT build/eqcheck/$name]]
file mkdir $work
set work [file normalize $work/.]
file delete -force $work/in $work/report.json $work/eqcheck.log $work/verdict.txt
file mkdir $work/in
puts "eqcheck: $netlist against the RTL, NUM_LANES $lanes, in $work"

# slow corner views, as in synthesis
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# The checker would take the pads for boxes, and an input held at a port would then not reach
# the core. Model them as wires in both designs instead.
set pads [open $work/in/pads.v w]
puts $pads "module sg13g2_IOPadIn (input pad, output p2c);\n  assign p2c = pad;\nendmodule"
puts $pads "module sg13g2_IOPadOut16mA (input c2p, output pad);\n  assign pad = c2p;\nendmodule"
foreach supply {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
    puts $pads "module $supply ();\nendmodule"
}
close $pads

# Look for scan flops: once the chains are stitched, the scan outputs are no part of the RTL's function.
set handle [open $netlist r]
set text [read $handle]
close $handle
set scan [regexp {\msg13g2_sdf\w+} $text]
puts "eqcheck: scan chains [expr {$scan ? "present" : "absent"}]"

# write the reference from the ordered source list
set words [list gatesyn ref --top conversano_chip -G NUM_LANES=$lanes --threads 4 \
    -o $work/in/ref.v --findings $work/in/ref.findings -f rtl/files.f $work/in/pads.v]
foreach lib $libs { lappend words --lib $lib }
if {$scan} { lappend words --remove-port scan_out }
puts "eqcheck: writing the reference"
if {[catch {exec {*}$words >& $work/reference.log} message]} {
    puts stderr "eqcheck: the reference was not written ($message); see $work/reference.log"
    exit 2
}

# Copy the netlist. Where the chains drive scan_out, the port becomes a wire and its pads are
# tied low again on their core side, as in the RTL.
if {$scan} {
    if {![regsub {(\mmodule\s+conversano_chip\s*\([^;]*?)\mscan_out\s*,\s*} $text {\1} text]
            && ![regsub {(\mmodule\s+conversano_chip\s*\([^;]*?),\s*scan_out\M} $text {\1} text]} {
        puts stderr "eqcheck: scan_out is not in the port list of $netlist"
        exit 2
    }
    if {![regsub {\moutput(\s+\[7:0\]\s+scan_out\s*;)} $text {wire\1} text]} {
        puts stderr "eqcheck: no 'output \[7:0\] scan_out;' in $netlist"
        exit 2
    }
    set tied 0
    foreach span [lreverse [regexp -all -indices -inline {\msg13g2_IOPadOut\w*\s+[^;]*?\.pad\s*\(\s*scan_out\[\d\]\s*\)[^;]*;} $text]] {
        lassign $span first last
        set cell [string range $text $first $last]
        if {![regsub {\.c2p\s*\([^()]*\)} $cell {.c2p(1'b0)} cell]} { continue }
        set text [string replace $text $first $last $cell]
        incr tied
    }
    if {$tied != 8} {
        puts stderr "eqcheck: found $tied of the 8 scan_out pads in $netlist"
        exit 2
    }
}

# Drop the supply pads, and the bond pads that the layout puts on each I/O cell: they hold no logic.
set bare [regsub -all {\n\s*(bondpad_\w+|sg13g2_IOPad(IO)?V(dd|ss))\s+[^;]*;} $text {} text]
puts "eqcheck: $bare bond and supply pads left out"
set handle [open $work/in/net.v w]
puts -nonewline $handle $text
close $handle

# An x of the RTL may take any value where the findings show one.
set golden_x free
set handle [open $work/in/ref.findings r]
foreach line [split [read $handle] \n] {
    if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $handle

# write the job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/pads.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'conversano_chip'"
puts $job "verilog_design2_top: 'conversano_chip'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'spi_sck', 'tclk'\]"
puts $job "control_rule: off"
if {$scan} {
    # Compare in functional mode: the chains are the netlist's own.
    puts $job "constants: {scan_en: 0, test_mode: 0}"
}
if {$stages ne ""} {
    file copy $stages $work/in/stages
    puts $job "hints: \['in/stages'\]"
}
puts $job "budget_wall_s: 3600"
puts $job "threads: 4"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Run the checker; only its exit code 0 passes.
puts "eqcheck: proving, at most an hour"
cd $work
set status [catch {exec eqcheck --config job.yaml >& run.log} message options]
set code 0
if {$status} {
    set code 1
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set code [lindex [dict get $options -errorcode] 2] }
}
set verdicts {0 equivalent 1 "not equivalent" 2 "no answer" 3 "candidate refused" 4 "job refused" 5 "could not run"}
set verdict [expr {[dict exists $verdicts $code] ? [dict get $verdicts $code] : "failed"}]
set handle [open verdict.txt w]
puts $handle "$code $verdict"
close $handle
puts "eqcheck: exit $code, $verdict; see $work/eqcheck.log"
exit [expr {$code == 0 ? 0 : 1}]
