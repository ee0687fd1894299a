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
    if {[$inst findITerm SCD] ne "NULL"} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

# The output register of out_data[3] loses its scan input, which breaks its core chain in two
[[port_register {out_data[3]}] findITerm SCD] disconnect

write_verilog $::env(CASE_OUT)
