source [file join [file dirname [info script]] common.tcl]

load_stage place
read_corners
read_checked_sdc constraints/flow.sdc
set_wire_parasitics
set block [ord::get_db_block]
estimate_parasitics -placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# SRAM PIN DRIVERS
# Every driven address and mask pin gets its own buf_4, inv_16 and clkinv_16 within 20 um, the only
# chain that meets the macro's 0.04 ns at ss (runs/13-sram-pin-drivers.rst)
source [file join [file dirname [info script]] sram_drivers.tcl]
drive_sram_pins $::env(FLOW_OUT)/sram_drivers.rpt
global_connect
estimate_parasitics -placement

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_design -slew_margin 10 -cap_margin 10

# Buffers on nets that cross a macro row land over the macro; once legalized into the streets, the
# longer wires are repaired again
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at the fast one
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Setup repair can string dozens of rebuffer cells along one path and then give up on it; such strings
# are taken out and the path is repaired again by sizing alone
set strung {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend strung [$inst getName]
    }
  }
}
puts "repair: [llength $strung] rebuffer cells driven by another rebuffer cell"
if {[llength $strung]} {
  remove_buffers {*}$strung
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
}

# Sizing for setup can leave a weak driver on a wide net, so slew and capacitance are repaired once more
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement

estimate_parasitics -placement
set report [open $::env(FLOW_OUT)/repair_timing.rpt w]
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report

# Cells added by repair and the tree get their supply pins here
global_connect
write_stage repair
