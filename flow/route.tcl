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
# The router's rip-up rounds go on lowering the overflow well past the 30 that this stage ran: on run 15's tree
# database, 100 rounds left 22,149 instead of 29,866, in 55 minutes instead of 16
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $::env(FLOW_OUT)/route_congestion.rpt -verbose
set text [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
  error "route: no total overflow in the global router's report"
}
puts "route: global routing overflow $overflow"

close_macro_tops
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set report [open $::env(FLOW_OUT)/route_timing.rpt w]
puts $report "overflow $overflow"
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/route_setup_path.rpt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/route_hold_path.rpt
report_failing_groups $::env(FLOW_OUT)/route_failing_groups.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/route_electrical.rpt

write_stage route
