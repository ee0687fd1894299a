source [file join [file dirname [info script]] common.tcl]

load_stage route
set block [ord::get_db_block]

# DETAILED ROUTE
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
detailed_route -output_drc $::env(FLOW_OUT)/droute_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -verbose 1

# ANTENNAS
# A net that the detailed router lengthened past the rule gets a diode and is routed again
if {[check_antennas -report_file $::env(FLOW_OUT)/droute_antennas.rpt]} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
  detailed_route -output_drc $::env(FLOW_OUT)/droute_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $::env(FLOW_OUT)/droute_antennas.rpt
}

write_stage droute
