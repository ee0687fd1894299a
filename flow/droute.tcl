source [file join [file dirname [info script]] common.tcl]

load_stage route
set block [ord::get_db_block]

# DETAILED ROUTE
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
# The router stops after this many passes and reports what is left, so that a layout that does not
# converge still reaches the sign-off checks. On run 15's overflowing routes the first three passes
# left 418,117, 284,470 and 250,528 violations, at 12 to 16 minutes a pass on 14 threads.
set route_iterations 5
utl::teeStringBegin
detailed_route -output_drc $::env(FLOW_OUT)/droute_drc.rpt -droute_end_iter $route_iterations -verbose 1
set text [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $text]
if {![llength $counts]} { error "droute: no violation count in the router's report" }
set violations [lindex $counts end]
puts "droute: $violations violations left by the router"

# ANTENNAS
# A fresh check on the detailed routes. Where nets still break the rule on a clean route, diodes go in
# and the router takes the changed nets again. On a route that the router left with violations the
# check is only reported, since each repair costs another full pass.
utl::teeStringBegin
check_antennas -report_file $::env(FLOW_OUT)/droute_antennas.rpt
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $text -> antenna_nets]} {
  error "droute: no antenna count in the checker's report"
}
puts "droute: $antenna_nets nets break an antenna rule after detailed routing"
if {$antenna_nets > 0 && $violations == 0} {
  repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $::env(FLOW_OUT)/droute_drc_antenna.rpt -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $::env(FLOW_OUT)/droute_antennas_after_repair.rpt
}

write_stage droute
