source flow/common.tcl

read_views
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every scan flop goes back to its plain twin, as in the netlist before scan replacement
set plain {}
dict for {base twin} $scan_twins { dict set plain $twin $base }
foreach inst [$block getInsts] {
  if {![regexp {^(.*__)([a-z]+)_(\d+)$} [[$inst getMaster] getName] -> prefix base drive]} continue
  if {![dict exists $plain $base]} continue
  set master [$db findMaster $prefix[dict get $plain $base]_$drive]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL"} { $iterm connect $net }
  }
}

write_db $::env(CASE_OUT)
