source [file join [file dirname [info script]] common.tcl]

read_views
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(HANDOFF_DIR)

# ABSTRACT
# Every layer that the block uses is covered whole, so that the chip router reaches the block
# only through its pins
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# NETLISTS
write_verilog $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v

# PIN ORDER
proc pin_edge {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  error "handoff: pin box at [$box xMin] [$box yMin] touches no edge of the die"
}

set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { error "handoff: port [$bterm getName] has no pin shape" }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set layers {}
    foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    set edge [pin_edge $box $die]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set position [expr {$edge in {west east} ? $y : $x}]
    lappend rows [list [lsearch {west north east south} $edge] $position [$bterm getName] \
      [string tolower [$bterm getIoType]] $edge [join [lsort -unique $layers] /] $x $y]
  }
}

# Edges run west, north, east, south, and each edge from its lower coordinate up
set pins [open $out/$top.pins.csv w]
puts $pins "pin,direction,edge,layer,x_um,y_um"
set rows [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]
foreach row [lsort -integer -index 0 $rows] {
  puts $pins [format "%s,%s,%s,%s,%.3f,%.3f" {*}[lrange $row 2 end]]
}
close $pins
puts "handoff: [llength $rows] pins of [llength [$block getBTerms]] ports"
