source [file join [file dirname [info script]] common.tcl]

load_stage droute
read_corners
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches
write_stage final
write_def $::env(FLOW_OUT)/final.def
write_verilog $::env(FLOW_OUT)/final.v

# REPORTS
set ::clock_tree_built 1
read_checked_sdc constraints/flow.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report [open $::env(FLOW_OUT)/final_timing.rpt w]
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/final_setup_path.rpt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/final_hold_path.rpt
