source flow/common.tcl

read_views
read_verilog $::env(CASE_NETLIST)
link_design pcc
set block [ord::get_db_block]

# A third register goes between the exit stage of pt_out_data[17] and its port. The port keeps its net,
# because a netlist names that net after the port.
set port_net [[$block findBTerm {pt_out_data[17]}] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} { set exit_q $iterm }
}
set exit_stage [$exit_q getInst]
# After repair a port buffer can sit between the exit stage and the port, so the clock is found behind it
set clocked $exit_stage
while {[$clocked findITerm CLK] eq "NULL"} {
  foreach iterm [[[$clocked findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set clocked [$iterm getInst] }
  }
}
set extra [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] passthrough_extra_stage]
set extra_d [odb::dbNet_create $block passthrough_extra_stage_d]
$exit_q disconnect
$exit_q connect $extra_d
[$extra findITerm D] connect $extra_d
[$extra findITerm CLK] connect [[$clocked findITerm CLK] getNet]
[$extra findITerm Q] connect $port_net

write_verilog $::env(CASE_OUT)
