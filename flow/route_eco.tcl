source [file join [file dirname [info script]] common.tcl]

# ROUTE ECO
# Setup and hold repair on the detailed routes, with the parasitics extracted from them, as an ECO: only
# the repaired cells change and move, and only their nets are routed again. Sign-off checks hold at ss,
# tt and ff, while the earlier stages repair against ss and ff only; run 21 missed hold at tt by
# 0.136 ns and at ff by 0.073 ns on clock nets that the congested global routes lengthened. This stage
# therefore repairs against all three corners.
load_stage droute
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
foreach corner {slow typ fast} { read_spef -corner $corner $::env(FLOW_OUT)/route_eco.spef }

proc timing_summary {file} {
  set report [open $file w]
  report_clock_slack slow max $report
  foreach corner {typ fast} { report_clock_slack $corner min $report }
  close $report
}
timing_summary $::env(FLOW_OUT)/route_eco_before.rpt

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

# DETOURED NETS ON FAILING SETUP PATHS
# The second full global route sends some nets a long way round the congestion, and the detailed router
# follows: on run 21's worst setup paths an o21bai_4 and a nor2_4 each drove about 420 fF over routes
# whose guides span 780 um for pins 150 um apart, at 3 ns a stage at ss. A strong buffer beside such a
# driver takes over the routed net, and the driver keeps only the short stub to it. The resizer's own
# buffering stopped on these nets' global routes (RSZ-0074, run 22's trials), and the insert_buffer
# command crashed in its name generation, so the buffer is made here in the database.
set long_wire_slew 1.5
set long_wire_buffer sky130_fd_sc_hd__buf_16
set db [ord::get_db]
set detoured {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *clkbuf* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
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
  set buffer [odb::dbInst_create $block [$db findMaster $long_wire_buffer] route_eco_long_wire_$index]
  set stub [odb::dbNet_create $block route_eco_long_wire_net_$index]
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
  lassign [dict get $before $name] status master
  if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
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
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route_eco: [dict size $changed] nets routed again"
global_route -end_incremental -allow_congestion
set route_iterations 5
set unrouted {}
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(FLOW_OUT)/route_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} break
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
check_antennas -report_file $::env(FLOW_OUT)/route_eco_antennas.rpt
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $text -> antenna_nets]} {
  error "route_eco: no antenna count in the checker's report"
}
puts "route_eco: $antenna_nets nets break an antenna rule after the ECO's routing"

# REPORTS
# Timing on the placement-estimate parasitics that the resizer left on the changed nets; the finish
# stage and sign-off extract the new routes
timing_summary $::env(FLOW_OUT)/route_eco_after.rpt

write_stage route_eco
