source flow/common.tcl

read_views
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# M1 moves 10 um west with its halo, which leaves 50 um between M0 and M1
set shift [dbu 10.0]
set m1 [$block findInst u_sram_m1.u_macro]
set box [$m1 getBBox]
foreach blockage [$block getBlockages] {
  set halo [$blockage getBBox]
  if {[$blockage isSoft] || [$halo xMin] > [$box xMin] || [$halo xMax] < [$box xMax] ||
      [$halo yMin] > [$box yMin] || [$halo yMax] < [$box yMax]} continue
  set moved [list [expr {[$halo xMin] - $shift}] [$halo yMin] [expr {[$halo xMax] - $shift}] [$halo yMax]]
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $block {*}$moved
  break
}
lassign [$m1 getLocation] x y
$m1 setPlacementStatus PLACED
$m1 setLocation [expr {$x - $shift}] $y
$m1 setPlacementStatus FIRM

write_db $::env(CASE_OUT)
