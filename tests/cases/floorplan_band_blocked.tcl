source flow/common.tcl

read_views
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# A soft blockage over the whole gap between W0 and W1, address bands included
set west [[$block findInst u_sram_w0.u_macro] getBBox]
set east [[$block findInst u_sram_w1.u_macro] getBBox]
set blockage [odb::dbBlockage_create $block [expr {[$west xMax] + [dbu $macro_halo]}] [$west yMin] \
  [expr {[$east xMin] - [dbu $macro_halo]}] [$west yMax]]
$blockage setSoft

write_db $::env(CASE_OUT)
