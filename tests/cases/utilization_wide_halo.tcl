source flow/common.tcl

read_views
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Every halo grows by 5 um on each side while the rows stay cut for the 5 um one, so rows run under
# hard blockages
set widen [dbu 5.0]
set boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend boxes [list [expr {[$box xMin] - $widen}] [expr {[$box yMin] - $widen}] \
    [expr {[$box xMax] + $widen}] [expr {[$box yMax] + $widen}]]
  odb::dbBlockage_destroy $blockage
}
foreach box $boxes {
  odb::dbBlockage_create $block {*}$box
}

write_db $::env(CASE_OUT)
