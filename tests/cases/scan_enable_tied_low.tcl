source flow/common.tcl

read_views
read_verilog $::env(CASE_NETLIST)
link_design pcc
set block [ord::get_db_block]

# Register behind an output port, looking back through port buffers
proc port_register {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {[$inst findITerm SCE] ne "NULL"} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

# The exit register of pt_out_data[40] gets its scan enable from a tie cell, so in shift it loads the
# entry stage instead of its scan input. The chain itself stays intact.
set register [port_register {pt_out_data[40]}]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] scan_enable_tie]
set low [odb::dbNet_create $block scan_enable_tie_low]
[$tie findITerm LO] connect $low
[$register findITerm SCE] disconnect
[$register findITerm SCE] connect $low

write_verilog $::env(CASE_OUT)
