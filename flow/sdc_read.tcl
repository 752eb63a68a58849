# Read of one mode's flat constraints

foreach lef $::env(SDC_READ_LEFS) {
  read_lef $lef
}
foreach lib $::env(SDC_READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_READ_NETLIST)
link_design $::env(SDC_READ_DESIGN)

# Read the constraints alone, so that every message after this line is theirs
puts "sdc_read: reading $::env(SDC_READ_FILE)"
if {[catch {read_sdc $::env(SDC_READ_FILE)} message]} {
  puts "sdc_read: Error: $message"
  exit 1
}
puts "sdc_read: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "sdc_read: done"
