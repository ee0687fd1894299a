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

# TIMING REPAIR
# Against the global routes read back from the database. The routes still overflow, but their detours
# are the wires that the detailed router lays: on run 18's routes the placement estimate had missed
# 1,295 slew violations, setup by up to 6.5 ns and hold at ff by up to 0.6 ns. Run in the routing stage
# itself, each incremental update went back into the congested rip-up rounds, and repair_design made no
# progress in 45 minutes (run 17). Read back, the router takes only the changed nets again.
estimate_parasitics -global_routing
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
global_route -start_incremental -allow_congestion
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# The legalizer must see the macros as blocks again. A few buffers land where the rows beside them are
# full, and the default search gave up on six of them (run 18's routes), so a cell may move up to 600 um.
close_macro_tops
detailed_placement -max_displacement {600 600}
open_macro_tops
global_route -end_incremental -allow_congestion
global_connect

# ANTENNAS
# Diodes go in against the global routes, before the detailed router takes the nets. The repair places
# its diodes with the legalizer, which must see the macros as blocks: with them open it failed on R, W0
# and M1 in its second round. With them closed, five rounds on run 18's routes took 205 s.
close_macro_tops
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin -allow_congestion
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set report [open $::env(FLOW_OUT)/route_repair_timing.rpt w]
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/route_repair_setup_path.rpt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/route_repair_hold_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/route_repair_electrical.rpt

write_stage route_repair
