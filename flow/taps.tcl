source [file join [file dirname [info script]] common.tcl]

load_stage scan
set block [ord::get_db_block]

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps }
}
puts "taps: $taps tap cells in [llength [$block getRows]] rows"

write_stage taps
