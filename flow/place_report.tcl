# Placed timing and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup at the slow corner
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $timing
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} >> $timing
puts "Report: [exec head -2 $timing]"

# Congestion of a trial global route, which is not saved. The adjustments
# leave Metal2 and Metal3 room for the detailed router's pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max >> $timing
