source [file join [file dirname [info script]] common.tcl]

load_stage route_repair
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

# SECOND FULL GLOBAL ROUTE
# The incremental router of the route_repair stage routes the changed nets blind to the usage of the
# others (its report counted 105,020 of 737,564 units of demand), and the detailed router's violations
# doubled on those routes in run 19. All guides are dropped and every net is routed again with its
# neighbours' usage counted (trial T12 in run 19's record).
# This route runs in a process of its own, so that the repair and the route restart apart. Run 22 found
# it the same as the route in the repair's process of runs 20 and 21 (overflow 2,373, the same wire
# length). Incremental sessions on its routes stopped on an edge usage of 65535 (GRT-0228, GRT-0229)
# and the resizer's buffering on them with RSZ-0074, so the repair after this route is the route_eco
# stage's, on the detailed routes.
grt::clear_route_guides
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $::env(FLOW_OUT)/reroute_congestion.rpt -verbose
set text [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
  error "reroute: no total overflow in the global router's report"
}
puts "reroute: global routing overflow $overflow"

close_macro_tops
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set report [open $::env(FLOW_OUT)/reroute_timing.rpt w]
puts $report "overflow $overflow"
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/reroute_setup_path.rpt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/reroute_hold_path.rpt
report_failing_groups $::env(FLOW_OUT)/reroute_failing_groups.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/reroute_electrical.rpt

write_stage reroute
