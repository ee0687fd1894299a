source flow/common.tcl

read_views
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# A hard blockage over V0's width on the third channel row below its halo, the two rows above it left open
set box [[$block findInst u_sram_v0.u_macro] getBBox]
set limit [expr {[$box yMin] - [dbu $macro_halo]}]
set heights {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax] && [$row_box yMax] <= $limit} {
    lappend heights [$row_box yMin] [$row_box yMax]
  }
}
set heights [lsort -integer -unique $heights]
# The rows abut, so the third row from the top runs from the fourth last height to the third last
set y0 [lindex $heights end-3]
set y1 [lindex $heights end-2]
odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1

write_db $::env(CASE_OUT)
