source flow/common.tcl

read_views
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Every column keep-out is 5 um wider on each side, as if the floorplan took a 15 um halo for the 10 um one
set widen [dbu 5.0]
set boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [expr {[$box xMin] - $widen}] [$box yMin] [expr {[$box xMax] + $widen}] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
foreach box $boxes {
  odb::dbBlockage_create $block {*}$box
}

write_db $::env(CASE_OUT)
