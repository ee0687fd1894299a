source [file join [file dirname [info script]] common.tcl]

load_stage route
set block [ord::get_db_block]

# DETAILED ROUTE
set_thread_count $route_threads
# The router stops after its first pass and one repair pass and reports what is left. Each pass over
# the congested die takes about 25 minutes on 14 threads (run 10).
set route_iterations 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
detailed_route -output_drc $::env(FLOW_OUT)/droute_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1

# ANTENNAS
# Reported only. Repair inserts diodes and routes their nets again, which at the route stage took over
# 25 minutes for its first round (run 10); it waits for a layout with less congestion.
check_antennas -report_file $::env(FLOW_OUT)/droute_antennas.rpt

write_stage droute
