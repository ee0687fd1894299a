source [file join [file dirname [info script]] common.tcl]

load_stage route_final
read_corners
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect

# global_connect skips dont_touch cells, so any supply pin left open is tied to its rail's net here
set tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach {pin supply} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [$block findNet $supply]
      $inst setDoNotTouch $held
      incr tied
    }
  }
}
puts "finish: $tied supply pins tied after global_connect"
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
