# HELD-NET DETAILED ROUTING
# Run in a process of its own by the ECO layout stage (eco/layout.tcl, held_route). The detailed router
# works over the whole die and rips up and routes again any net near a marker, base nets that no change
# touched among them; wire type FIXED and dont_touch do not stop it. Here every net that has wires and is
# not to be routed becomes special, with each shape of its wire as a special box, so that the router takes
# its shapes as fixed, and only the listed nets are routed. The session starts from a DEF, as the special
# conversion is made on a database read from DEF.
#
# Environment: HELD_DIR holds pre.def (the stage's database), route.txt (the nets to route, one name a
# line) and route.guide (their guides); HELD_THREADS and HELD_ITERATIONS set the router. The routed nets'
# wires are written to wires.txt as the wire decoder reads them, for held_replay in the stage, the
# router's markers to drc.rpt, the DEF of the routed database to post.def, and its log lines to the
# process's output. FLOW_OUT names the flow folder whose views (the SRAM abstract) the stage read.
source [file join [file dirname [info script]] .. flow settings.tcl]
set dir $::env(HELD_DIR)
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $dir/pre.def
set block [ord::get_db_block]

set route {}
set handle [open $dir/route.txt]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "held_route: no net $name in pre.def" }
  if {[$net getWire] ne "NULL"} { error "held_route: net $name is to be routed but has wires" }
  dict set route $name $net
}
close $handle

set held 0
set shapes 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[dict exists $route [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {$via eq "NULL"} { error "held_route: a via of [$net getName] has no master" }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held_route: $held nets held as special wiring ($shapes shapes), [dict size $route] nets to route"

read_guides $dir/route.guide
set_thread_count $::env(HELD_THREADS)
detailed_route -output_drc $dir/drc.rpt -droute_end_iter $::env(HELD_ITERATIONS) -verbose 1

# The routed nets' wires, op by op: path starts, points, vias, patches and terminals, with the id of each
# point and via so that a branch finds its junction again. The Tcl decoder cannot return a patch's
# offsets, so they come from the DEF that the same decoder writes (eco/held_rects.py).
write_def $dir/post.def
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
exec $python [file join [file dirname [info script]] held_rects.py] $dir/post.def $dir/route.txt $dir/rects.txt
set patches {}
set handle [open $dir/rects.txt]
# split, not list parsing: a net name keeps the escapes of its bus index
while {[gets $handle line] >= 0} {
  set fields [split [string trim $line] " "]
  dict set patches [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
set out [open $dir/wires.txt w]
set decoder [odb::dbWireDecoder]
set unrouted {}
dict for {name net} $route {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  puts $out [list net $name]
  set net_patches [dict get $patches $name]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { puts $out [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { puts $out [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      2 { puts $out [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { puts $out [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { puts $out [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
      5 { puts $out [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 { puts $out [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
      7 { puts $out [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      8 { if {[llength $net_patches] < 4} { error "held_route: $name has more patches in its wire than in post.def" }
          puts $out [list rect {*}[lrange $net_patches 0 3]]
          set net_patches [lrange $net_patches 4 end] }
      9 { set iterm [$decoder getITerm]
          puts $out [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
      10 { puts $out [list bterm [[$decoder getBTerm] getName]] }
      11 { puts $out [list rule [[$decoder getRule] getName]] }
      12 break
      default { error "held_route: unknown wire op $op on $name" }
    }
  }
  if {[llength $net_patches]} { error "held_route: $name has fewer patches in its wire than in post.def" }
  puts $out [list end]
}
close $out
puts "held_route: [expr {[dict size $route] - [llength $unrouted]}] nets routed, [llength $unrouted] left without wires: $unrouted"
