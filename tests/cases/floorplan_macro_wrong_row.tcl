source flow/common.tcl

read_views
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# W1 and V1 trade places, so the middle row holds a macro of the south row
set w1 [$block findInst u_sram_w1.u_macro]
set v1 [$block findInst u_sram_v1.u_macro]
set w1_location [$w1 getLocation]
set v1_location [$v1 getLocation]
foreach inst [list $w1 $v1] location [list $v1_location $w1_location] {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
}

write_db $::env(CASE_OUT)
