source [file join [file dirname [info script]] common.tcl]

load_stage repair
read_corners
read_checked_sdc constraints/flow.sdc
set_wire_parasitics
set block [ord::get_db_block]

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open $::env(FLOW_OUT)/detail_timing.rpt w]
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(FLOW_OUT)/detail_setup_ends.rpt
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/detail_setup_path.rpt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/detail_hold_path.rpt
report_failing_groups $::env(FLOW_OUT)/detail_failing_groups.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/detail_electrical.rpt

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "detail: %d cells, %.0f um2 without taps and macros" $cells $area]

# Cells added by repair and the tree get their supply pins here
global_connect
write_stage detail
write_def $::env(FLOW_OUT)/detail.def
