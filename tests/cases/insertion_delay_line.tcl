source flow/common.tcl

read_views
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The clk_dec root runs through a line of eight delay buffers at the port, ahead of every register
set port [$block findBTerm clk_dec]
set root [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]
set x [expr {max([$box xMin], [[$block getCoreArea] xMin])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set y [expr {min([$box yMin], [[$block getCoreArea] yMax] - $row_height)}]
set loads [$root getITerms]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set net $root
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $master clk_dec_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clk_dec_delay_$stage\_x]
  [$buffer findITerm X] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}

write_db $::env(CASE_OUT)
