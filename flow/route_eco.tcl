source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] guides.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

# ROUTE ECO
# Setup and hold repair on the detailed routes, with sign-off's own parasitics of them, as an ECO: only
# the repaired cells change and move, and only their nets are routed again. Sign-off checks hold at ss,
# tt and ff, while the earlier stages repair against ss and ff only; run 21 missed hold at tt by
# 0.136 ns and at ff by 0.073 ns on clock nets that the congested global routes lengthened. This stage
# therefore repairs against all three corners.
# ROUTE_ECO_IN names the routed stage that it starts from, ROUTE_ECO_OUT the stage that it writes, and
# ROUTE_ECO_PARASITICS the folder of SPEF files, one per corner, that `signoff run --only parasitics`
# wrote from the input stage's database. On run 22's routes the timing read with them equalled the
# sign-off command's (-2.315 ns, 265 endpoints), where the flow's own extraction with the platform's
# rules had read -1.678 ns on 14 after the stage.
set stage_in $::env(ROUTE_ECO_IN)
set stage_out $::env(ROUTE_ECO_OUT)
load_stage $stage_in
set typ_libs [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib]
define_corners slow typ fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
read_liberty -corner slow $macro_lib
foreach lib $typ_libs { read_liberty -corner typ $lib }
read_liberty -corner typ $macro_lib
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_liberty -corner fast $macro_fast_lib
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_checked_sdc constraints/flow.sdc
set_wire_parasitics
set block [ord::get_db_block]
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Each corner's SPEF is named by the corner of its cell library
foreach {corner libs} [list slow $slow_libs typ $typ_libs fast $fast_libs] {
  if {![regexp {sky130_fd_sc_hd__([^/]+)\.lib$} [lindex $libs 0] -> lib_corner]} {
    error "route_eco: no corner in the library name [lindex $libs 0]"
  }
  set spef $::env(ROUTE_ECO_PARASITICS)/$lib_corner.spef
  if {![file exists $spef]} { error "route_eco: no parasitics for corner $corner: $spef" }
  read_spef -corner $corner $spef
}

proc timing_summary {file} {
  set report [open $file w]
  report_clock_slack slow max $report
  foreach corner {typ fast} { report_clock_slack $corner min $report }
  close $report
}
timing_summary $::env(FLOW_OUT)/${stage_out}_before.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}
set changed {}
proc mark_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set ::changed [$net getName] $net }
  }
}
global_route -start_incremental -allow_congestion

# PORT REGISTER CLOCKS (flow/port_clocks.tcl)
# First the port registers' own tree as a whole comes to the mean arrival, then each port register still
# more than port_offset_limit before the mean gets clock cells of its own, and a port register that still
# captures a failing setup path ahead of the mean gets buffers of its own, within port_offset_limit of the
# mean (sign-off's port skew limit is 0.5 ns). The port registers are sign-off's (port_clock_pins).
set port_offset_limit 0.45
set report [open $::env(FLOW_OUT)/${stage_out}_port_clocks.rpt w]
set port_buffers [port_clock_delay clk_core ${stage_out}_port_clock $report]
lappend port_buffers {*}[port_register_offsets clk_core ${stage_out}_port_offset $port_offset_limit $report]
lappend port_buffers {*}[port_register_skew clk_core ${stage_out}_port_skew $port_offset_limit $report]
close $report
puts "route_eco: [llength $port_buffers] clock buffers for the port registers ($::env(FLOW_OUT)/${stage_out}_port_clocks.rpt)"

# DETOURED REPEATER CHAINS
# A repeater that an earlier repair placed along a detoured global route lies far off the line between
# its driver and its loads (run 22: engine 1's far-read bit first_data[19] reached the subtractor through
# nine repeaters that walk 8,175 um for 2,542 um between the ends, round the south-west corner). Each
# such repeater on a failing setup path moves to the middle between its driver and the centre of its
# loads, repeatedly, so that a chain of them spreads evenly along the straight line; a point over a
# macro goes to the nearest edge outside its halo.
set straighten_excess 300.0
proc pin_point {iterm_or_bterm kind} {
  if {$kind eq "iterm"} {
    set b [[$iterm_or_bterm getInst] getBBox]
  } else {
    set b [$iterm_or_bterm getBBox]
  }
  return [list [expr {([$b xMin] + [$b xMax]) / 2.0}] [expr {([$b yMin] + [$b yMax]) / 2.0}]]
}
proc net_ends {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { set driver [list iterm $iterm] } elseif {[$iterm isInputSignal]} { lappend loads [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver [list bterm $bterm] } else { lappend loads [list bterm $bterm] }
  }
  return [list $driver $loads]
}
proc repeater_master {name} { return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} $name] }
proc manhattan {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

set repeaters {}
set path_nets {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    # The timer's pin maps to the database's by object: the names differ by the escapes that the database
    # keeps in an identifier with a bus index (previous\[11\]$_DFF_P_ against previous[11]$_DFF_P_)
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "route_eco: no database pin for [get_full_name $pin]" }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set path_nets [$net getName] $net }
    if {![repeater_master [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    dict set repeaters [$inst getName] $inst
  }
}
# Current (target) point of an instance
set target {}
proc point_of {kind object} {
  if {$kind eq "iterm" && [dict exists $::target [[$object getInst] getName]]} { return [dict get $::target [[$object getInst] getName]] }
  return [pin_point $object $kind]
}
proc ends_points {inst} {
  lassign [net_ends [[$inst findITerm A] getNet]] driver -
  lassign [net_ends [[$inst findITerm X] getNet]] - loads
  if {$driver eq "" || ![llength $loads]} { return "" }
  set d [point_of {*}$driver]
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign [point_of {*}$load] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $loads]
  return [list $d [list [expr {$sx / $n}] [expr {$sy / $n}]]]
}
set straightened {}
for {set pass 0} {$pass < 10} {incr pass} {
  set added 0
  dict for {name inst} $repeaters {
    if {[dict exists $straightened $name]} continue
    set ends [ends_points $inst]
    if {$ends eq ""} continue
    lassign $ends d l
    set p [pin_point [$inst findITerm A] iterm]
    set excess [microns [expr {round([manhattan $d $p] + [manhattan $p $l] - [manhattan $d $l])}]]
    if {$excess > $straighten_excess} {
      dict set straightened $name $inst
      dict set target $name $p
      incr added
    }
  }
  if {!$added} break
  for {set round 0} {$round < 50} {incr round} {
    dict for {name inst} $straightened {
      lassign [ends_points $inst] d l
      dict set target $name [list [expr {([lindex $d 0] + [lindex $l 0]) / 2.0}] [expr {([lindex $d 1] + [lindex $l 1]) / 2.0}]]
    }
  }
}
set core [$block getCoreArea]
set keep [dbu [expr {$macro_halo + 2.0}]]
dict for {name inst} $straightened {
  lassign [dict get $target $name] x y
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set b [$macro getBBox]
    set x0 [expr {[$b xMin] - $keep}]; set x1 [expr {[$b xMax] + $keep}]
    set y0 [expr {[$b yMin] - $keep}]; set y1 [expr {[$b yMax] + $keep}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  set x [expr {max([$core xMin], min([$core xMax], $x))}]
  set y [expr {max([$core yMin], min([$core yMax], $y))}]
  set b [$inst getBBox]
  set old [pin_point [$inst findITerm A] iterm]
  $inst setLocation [expr {round($x - [$b getDX] / 2.0)}] [expr {round($y - [$b getDY] / 2.0)}]
  $inst setPlacementStatus PLACED
  puts [format "route_eco: straightened %s from (%.0f, %.0f) to (%.0f, %.0f)" $name [microns [lindex $old 0]] [microns [lindex $old 1]] [microns $x] [microns $y]]
}
puts "route_eco: [dict size $repeaters] repeaters on failing setup paths, [dict size $straightened] moved towards the line between driver and loads"


# DETOURED NETS ON FAILING SETUP PATHS
# The second full global route sends some nets a long way round the congestion, and the detailed router
# follows: on run 21's worst setup paths an o21bai_4 and a nor2_4 each drove about 420 fF over routes
# whose guides span 780 um for pins 150 um apart, at 3 ns a stage at ss. A strong buffer beside such a
# driver takes over the routed net, and the driver keeps only the short stub to it. The resizer's own
# buffering stopped on these nets' global routes (RSZ-0074, run 22's trials), and the insert_buffer
# command crashed in its name generation, so the buffer is made here in the database. A driver qualifies
# when its output slew at ss passes the SDC's max_transition of 1.0 ns (constraints/interfaces.sdc): on
# run 27's routes the xnor2_4 before stage1_power[30] drove 107 fF at 1.20 ns on the second worst path.
set long_wire_slew 1.0
set long_wire_buffer sky130_fd_sc_hd__buf_16
set db [ord::get_db]
set detoured {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *clkbuf* [$master getName]]} continue
  if {[dict exists $straightened [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # A net to a repeater that moved above keeps its old parasitics until it is routed again
    if {[llength [lmap load [$net getITerms] {expr {[dict exists $::straightened [[$load getInst] getName]] ? 1 : [continue]}}]]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} { error "route_eco: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]" }
    if {[get_property $pin slack_max] >= 0 || [get_property $pin slew_max] < $long_wire_slew} continue
    lappend detoured $iterm
  }
}
set index 0
foreach iterm $detoured {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set buffer [odb::dbInst_create $block [$db findMaster $long_wire_buffer] ${stage_out}_long_wire_$index]
  set stub [odb::dbNet_create $block ${stage_out}_long_wire_net_$index]
  $iterm disconnect
  $iterm connect $stub
  [$buffer findITerm A] connect $stub
  [$buffer findITerm X] connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "route_eco: %s drives %s through %s" [$inst getName] [$net getName] [$buffer getName]]
  incr index
}
puts "route_eco: $index detoured nets on failing setup paths buffered at their drivers"

# HOLD CELLS ON FAILING SETUP PATHS
# The tree stage inserts hold cells against placement parasitics, and some end up on paths that miss
# setup once routed (run 20: 33 of 1,285, three of them on the worst path). Each such cell becomes a
# plain buffer where every hold check through it keeps the hold margin at every corner.
set relief_master sky130_fd_sc_hd__buf_2
set relieved 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![string match *dly* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/X]
  if {[get_property $pin slack_max] >= 0} continue
  set master [[$inst getMaster] getName]
  replace_cell [$inst getName] $relief_master
  if {[get_property $pin slack_min] < $hold_margin} {
    replace_cell [$inst getName] $master
    continue
  }
  incr relieved
}
puts "route_eco: $relieved hold cells on failing setup paths became $relief_master"

# SETUP AND HOLD REPAIR
# Setup by sizing and pin swaps only, so that no net gains a buffer and a new route; hold by the
# resizer's hold buffers
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -skip_buffering -skip_gate_cloning \
  -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
# Every cell that kept its master is locked, so that only new and resized cells move
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] status master location
  if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    mark_nets $inst
    continue
  }
  lassign [dict get $before $name] status master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    mark_nets $inst
  }
  if {[$inst getLocation] ne $location} {
    incr moved
    mark_nets $inst
  }
}
puts "route_eco: $added cells added, $resized resized, $moved moved"

# ROUTING OF THE CHANGED NETS
# Their wires are destroyed, so that both routers take them afresh. A pin that the detailed router finds
# no access point for (DRT-1231, seen on run 20's routes) has its net's wires destroyed and the router
# runs again, up to ten times.
# A net on a failing setup path whose guides reach far beyond its pins is routed again too, and every
# net routed again is held to the box of its pins where the global router sends it far round
set guide_reach 50.0
set path_detours 0
dict for {name net} $path_nets {
  if {[dict exists $changed $name] || [$net isDoNotTouch]} continue
  if {[net_guide_reach $net] <= [dbu $guide_reach]} continue
  dict set changed $name $net
  incr path_detours
}
puts "route_eco: $path_detours nets on failing setup paths with guides over $guide_reach um beyond their pins"
# Clock nets too: on run 22's routes the clk_dec port buffer's net and its first delay buffer's reached
# 1,068 and 1,196 um beyond their pins (947 and 632 fF at ss, and 4.595 ns of clk_dec insertion), and
# 33 clk_core nets of the tree up to 986 um
set clock_detours 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $changed [$net getName]]} continue
  if {[net_guide_reach $net] <= [dbu $guide_reach]} continue
  dict set changed [$net getName] $net
  incr clock_detours
}
puts "route_eco: $clock_detours clock nets with guides over $guide_reach um beyond their pins"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route_eco: [dict size $changed] nets routed again"
global_route -end_incremental -allow_congestion
set held 0
dict for {name net} $changed {
  if {[$net getSigType] in {SIGNAL CLOCK}} { incr held [hold_guides $net [dbu $guide_reach] {met1 met2 met3 met4}] }
}
puts "route_eco: $held nets routed again held to the box of their pins"
# In run 23's second round, 285 nets outside the changed set came to the detailed router without wires,
# and one of them, net3257 (held in the first round), with no guides but those on its pins' own cells,
# which lie 900 um apart; the router stopped with DRT-0218. Every unrouted net whose guides do not join
# its pins is held to the box of its pins here.
set bare {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  if {[guides_connected $net]} continue
  if {[hold_guides $net -1 {met1 met2 met3 met4}]} { lappend bare [$net getName] }
}
puts "route_eco: [llength $bare] unrouted nets whose guides do not join their pins held to the box of their pins[expr {[llength $bare] ? " ([join $bare {, }])" : ""}]"
set route_iterations 5
set unrouted {}
set rejected {}
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(FLOW_OUT)/${stage_out}_drc.rpt -droute_end_iter $route_iterations -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set released [release_rejected_guides $block $text]
  if {$released ne ""} {
    if {[llength $rejected] >= 10} { error $message }
    lappend rejected $released
    puts "route_eco: DRT-0218 on $released, the global router's guides put back"
    continue
  }
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    error $message
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
  if {$inst eq "NULL"} { error "route_eco: DRT-1231 names $inst_name, which is not in the block" }
  set net [[$inst findITerm $pin_name] getNet]
  if {[lsearch -exact $unrouted $net] >= 0 || [llength $unrouted] >= 10} { error $message }
  lappend unrouted $net
  puts "route_eco: DRT-1231 on $inst_name/$pin_name, wires of [$net getName] destroyed"
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set counts [regexp -all -inline {Number of violations = (\d+)} $text]
if {![llength $counts]} { error "route_eco: no violation count in the router's report" }
puts "route_eco: [lindex $counts end] violations left by the router"

# ANTENNAS
utl::teeStringBegin
check_antennas -report_file $::env(FLOW_OUT)/${stage_out}_antennas.rpt
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $text -> antenna_nets]} {
  error "route_eco: no antenna count in the checker's report"
}
puts "route_eco: $antenna_nets nets break an antenna rule after the ECO's routing"

write_stage $stage_out

# REPORTS
# Timing on the placement-estimate parasitics that the resizer left on the changed nets; the finish
# stage and sign-off extract the new routes. In a trial with held guides (run 23's record) this report
# stopped after detailed routing with a Tcl error that named no command of this script ('invalid
# command name "}"'), and the routes were lost: the database is written first, and a failing report
# says so in its file and in the log, with the error's trace.
if {[catch {timing_summary $::env(FLOW_OUT)/${stage_out}_after.rpt} message]} {
  set trace $::errorInfo
  set report [open $::env(FLOW_OUT)/${stage_out}_after.rpt w]
  puts $report "not measured: the timing report failed after detailed routing: $message"
  puts $report $trace
  close $report
  puts "route_eco: the timing report after routing failed: $trace"
}
