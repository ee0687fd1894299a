source [file join [file dirname [info script]] common.tcl]

load_stage taps
set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc on_grid {value} {
  return [format %.3f [expr {round($value / 0.01) * 0.01}]]
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins

# met4 straps, VDD and VSS alternating at half the pitch, stop at the macro halos. They serve the
# streets, the opening, the channel and the corridor.
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch \
  -offset [on_grid [expr {$strap4_pitch / 4}]] -spacing [on_grid [expr {$strap4_pitch / 2 - $strap4_width}]]

# A gap between two macros, or between a macro and the core edge, holds band rows that reach no other
# strap, so it gets VDD and VSS straps of its own every gap_strap_step, clear of the main straps
set gap_columns {}
dict for {row names} $macro_rows {
  set edges [list $core_x0]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend edges [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}]
  }
  foreach {x0 x1} [lrange $edges 0 end-1] {
    if {$x1 - $x0 < 2 * $macro_gap && [lsearch -exact $gap_columns [list $x0 $x1]] < 0} { lappend gap_columns [list $x0 $x1] }
  }
}
foreach column $gap_columns {
  lassign $column x0 x1
  set index 0
  for {set x [expr {$core_x0 + $gap_strap_step / 2}]} {$x < $x1} {set x [expr {$x + $gap_strap_step}]} {
    set net [expr {$index % 2 ? "VSS" : "VDD"}]
    incr index
    if {$x < $x0 + 1.0 || $x + $strap4_width > $x1 - 1.0} continue
    add_pdn_stripe -grid core -layer met4 -width $strap4_width -offset [on_grid [expr {$x - $core_x0}]] \
      -pitch [expr {2 * $core_x1}] -nets $net
  }
}

# met5 straps run east-west over the whole die. Over a macro they cross its met4 supply bars along
# both short edges, where the macro grid below drops its vias. The south channel's rows reach no other
# met5, so the channel holds a VDD and VSS pair of its own, closer than the pitch.
set strap_ys [list [expr {$core_y0 + $strap5_pitch / 8}]]
for {set y [expr {$core_y0 + 3 * $strap5_pitch / 8}]} {$y + $strap5_width < $core_y1} {set y [expr {$y + $strap5_pitch / 2}]} {
  lappend strap_ys $y
}
set straps {}
set index 0
foreach y $strap_ys {
  set net [expr {$index % 2 ? "VSS" : "VDD"}]
  incr index
  add_pdn_stripe -grid core -layer met5 -width $strap5_width \
    -offset [on_grid [expr {$y + $strap5_width / 2 - $core_y0}]] -pitch [expr {2 * $core_y1}] -nets $net -extend_to_boundary
  lappend straps [list $y [expr {$y + $strap5_width}] $net]
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# SUPPLY ENTRY
# Every met5 strap ends in a pin on the west and east die edges, where the supply enters
set die [$block getDieArea]
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
set sources {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap y0 y1 strap_net
    if {$strap_net ne $net_name} continue
    foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + [dbu $strap5_width]}] \
                          [expr {[$die xMax] - [dbu $strap5_width]}] [$die xMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $met5 $x0 [dbu $y0] $x1 [dbu $y1]
      $bpin setPlacementStatus FIRM
      dict lappend sources $net_name [format {["met5", %.2f, %.2f]} [microns [expr {($x0 + $x1) / 2}]] [expr {($y0 + $y1) / 2}]]
    }
  }
}

# Sign-off feeds the grid at the same points; this table goes into the [power] section of signoff/pcc.toml
set table [open $::env(FLOW_OUT)/power_sources.toml w]
dict for {net_name points} $sources {
  puts $table "sources.$net_name = \["
  for {set i 0} {$i < [llength $points]} {incr i 4} {
    puts $table "  [join [lrange $points $i [expr {$i + 3}]] {, }],"
  }
  puts $table "\]"
}
close $table

# SUPPLY CHECKS
check_power_grid -net VDD -error_file $::env(FLOW_OUT)/pdn_vdd.rpt
check_power_grid -net VSS -error_file $::env(FLOW_OUT)/pdn_vss.rpt
foreach inst $macros {
  foreach pin {vccd1 vssd1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "pdn: [$inst getName]/$pin is not on a supply net"
    }
  }
}

write_stage pdn
