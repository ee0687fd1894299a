source [file join [file dirname [info script]] common.tcl]

load_stage route
read_corners
set ::clock_tree_built 1
read_checked_sdc constraints/flow.sdc
set_wire_parasitics
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
open_macro_tops
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# REPAIR AGAINST THE GLOBAL ROUTES
# Slew, capacitance, setup and hold are repaired with the parasitics of the global routes that the route
# stage read back, which run 19 put at -5.805 ns of setup at ss against -1.1 ns by placement estimate.
# The repaired cells are legalized with the macros closed, since the legalizer does not place around
# an opened macro.
estimate_parasitics -global_routing
set report [open $::env(FLOW_OUT)/route_repair_before.rpt w]
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
global_route -start_incremental -allow_congestion
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
close_macro_tops
# The tie cells keep the padding that every earlier stage gives them; without it run 20 left eight
# cells against a tie cell, which the ECO's placement check then rejected
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement -max_displacement {600 600}
open_macro_tops
global_route -end_incremental -allow_congestion

close_macro_tops
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
set report [open $::env(FLOW_OUT)/route_repair_timing.rpt w]
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/route_repair_setup_path.rpt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/route_repair_hold_path.rpt
report_failing_groups $::env(FLOW_OUT)/route_repair_failing_groups.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/route_repair_electrical.rpt

write_stage route_repair
