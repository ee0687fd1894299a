source [file join [file dirname [info script]] common.tcl]

load_stage cts
read_corners
set ::clock_tree_built 1
read_checked_sdc constraints/flow.sdc
set_wire_parasitics
set block [ord::get_db_block]

# GLOBAL ROUTE
# The tree builder gives clock nets a double-width rule, which the global router under congestion takes
# off a few nets at a time, in rounds that took most of its run time. The nets keep the default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
open_macro_tops
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A layout that still overflows goes on to detailed routing, so that every later check runs on it; the
# overflow is in the log and the congestion report
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(FLOW_OUT)/route_congestion.rpt -verbose

# No timing repair here. Against the global routes of the congested die, repair_design alone ran for
# over 50 minutes without an end (run 10), so timing is last repaired after the tree.

# ANTENNAS
# Diodes wait for a layout that routes. On the global routes of the placed design a single check took
# 40 minutes on four threads and found 2,357 violations (run 12).
close_macro_tops
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set report [open $::env(FLOW_OUT)/route_timing.rpt w]
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/route_setup_path.rpt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/route_hold_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/route_electrical.rpt

write_stage route
