source [file join [file dirname [info script]] common.tcl]

load_stage reroute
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
# A fresh check on the detailed routes; the antennas stage repairs what it finds
utl::teeStringBegin
check_antennas -report_file $::env(FLOW_OUT)/droute_antennas.rpt
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $text -> antenna_nets]} {
  error "droute: no antenna count in the checker's report"
}
puts "droute: $antenna_nets nets break an antenna rule after detailed routing"

write_stage droute
