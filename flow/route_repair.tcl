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

# SECOND FULL GLOBAL ROUTE
# The incremental router routes the changed nets blind to the usage of the others (its report counted
# 105,020 of 737,564 units of demand), and the detailed router's violations doubled on those routes in
# run 19. All guides are dropped and every net is routed again with its neighbours' usage counted
# (trial T12 in run 19's record: 6,048 cells of overflow against 6,274 before the repair).
grt::clear_route_guides
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $::env(FLOW_OUT)/route_repair_congestion.rpt -verbose
set text [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
  error "route_repair: no total overflow in the global router's report"
}
puts "route_repair: global routing overflow $overflow"

# REPAIR AGAINST THE FINAL GLOBAL ROUTES
# The full route lengthens some nets that the repair above had sized for shorter routes: in run 21 two
# nets to the bin processor grew to about 420 fF each and setup at ss went from -1.207 to -8.100 ns by
# this stage's estimate. A second repair runs here in the same process, where the incremental router
# holds every net's usage from the full route (read back from the database in a new process, in trial
# T16, the usage overran and the router stopped with GRT-0228).
estimate_parasitics -global_routing
set report [open $::env(FLOW_OUT)/route_repair_second.rpt w]
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
global_route -start_incremental -allow_congestion
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
close_macro_tops
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement -max_displacement {600 600}
open_macro_tops
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set text [utl::teeStringEnd]
if {[regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> incremental_overflow]} {
  puts "route_repair: global routing overflow $incremental_overflow after the incremental route of the second repair"
  set overflow $incremental_overflow
} else {
  puts "route_repair: no total in the incremental route's report; the overflow given is the full route's"
}

close_macro_tops
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
set report [open $::env(FLOW_OUT)/route_repair_timing.rpt w]
puts $report "overflow $overflow"
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/route_repair_setup_path.rpt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/route_repair_hold_path.rpt
report_failing_groups $::env(FLOW_OUT)/route_repair_failing_groups.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/route_repair_electrical.rpt

write_stage route_repair
