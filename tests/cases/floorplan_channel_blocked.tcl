source flow/common.tcl

read_views
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# A hard blockage over the channel, from the core's south edge to the south row's halos
set core [$block getCoreArea]
set south_y [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set south_y [expr {min($south_y, [[$inst getBBox] yMin])}] }
}
odb::dbBlockage_create $block [$core xMin] [$core yMin] [corridor_x0] [expr {$south_y - [dbu $macro_halo]}]

write_db $::env(CASE_OUT)
