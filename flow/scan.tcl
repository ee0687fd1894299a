source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# SCAN REPLACEMENT
# Each flop is rebuilt under its own name, so that equivalence still pairs the registers
set flops {}
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin ne ""} { lappend flops [list $inst $twin] }
}
set replaced {}
foreach entry $flops {
  lassign $entry inst twin
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SCE] connect $scan_en
  dict incr replaced [$twin getName]
}
dict for {master count} $replaced { puts "scan: $count x $master" }

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "scan: %d flops replaced, cell area now %.0f um2" [llength $flops] $cell_area]

write_stage scan
