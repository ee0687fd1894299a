source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] guides.tcl]
source [file join [file dirname [info script]] closure.tcl]

# ROUTE FINAL
# Hold is decided on sign-off's own parasitics of the routes that the flow hands on. Each round writes
# the database, has the sign-off command extract it, and times hold at ss, tt and ff on the SPEF files.
# Where an endpoint misses, the resizer's hold repair runs on those parasitics, the new and moved cells'
# nets are routed again, and the next round extracts the new routes. The stage ends on a round that finds
# no miss, or after closure_rounds repairs with the misses of the last extraction listed; either way its
# database is the one that the last round extracted and timed.
set stage_in $::env(ROUTE_FINAL_IN)
set stage_out route_final
set closure_rounds 3
set closure_route_iterations 3
load_stage $stage_in
closure_corners
set ::clock_tree_built 1
read_checked_sdc constraints/flow.sdc
set_wire_parasitics
set block [ord::get_db_block]
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set guide_reach 50.0
set flow_out $::env(FLOW_OUT)

set rounds {}
for {set round 0} {1} {incr round} {
  set name ${stage_out}_round$round
  write_stage $name
  closure_extract signoff/pcc.toml [list -D flow=$flow_out -D stage=$name] $flow_out/${name}_parasitics
  closure_report $flow_out/$name.rpt
  set failing [closure_hold_paths 0.0]
  set worst ""
  dict for {end record} $failing {
    lassign $record slack corner
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $corner $end] }
  }
  set line "round $round: [dict size $failing] endpoints miss hold"
  if {$worst ne ""} { append line [format ", worst %.3f ns at %s on %s" {*}$worst] }
  puts "route_final: $line"
  lappend rounds $line
  if {![dict size $failing] || $round == $closure_rounds} break

  # HOLD REPAIR
  set snapshot [closure_snapshot $block]
  global_route -start_incremental -allow_congestion
  repair_timing -hold -hold_margin $hold_margin

  # LEGALIZATION
  # Every cell that kept its master and place is locked, so that only new and resized cells move
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $snapshot $inst_name]} continue
    lassign [dict get $snapshot $inst_name] status master location
    if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {200 40}
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  # ROUTING OF THE CHANGED NETS
  # Their wires are destroyed so that both routers take them afresh, and each is held to the box of its
  # pins where the global router sends it far round (flow/guides.tcl)
  set changed [closure_changed_nets $block $snapshot]
  set added [expr {[llength [$block getInsts]] - [dict size $snapshot]}]
  puts "route_final: round $round, $added cells added, [dict size $changed] nets routed again"
  lappend rounds "round $round repair: $added cells added, [dict size $changed] nets routed again"
  dict for {net_name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  set held 0
  dict for {net_name net} $changed {
    if {[$net getSigType] in {SIGNAL CLOCK}} { incr held [hold_guides $net [dbu $guide_reach] {met1 met2 met3 met4}] }
  }
  set bare {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[guides_connected $net]} continue
    if {[hold_guides $net -1 {met1 met2 met3 met4}]} { lappend bare [$net getName] }
  }
  puts "route_final: $held nets held to the box of their pins, [llength $bare] unrouted nets whose guides do not join their pins"
  closure_detailed_route $flow_out/${stage_out}_drc.rpt $closure_route_iterations route_final
  set counts [regexp -all -inline {Number of violations = (\d+)} $::closure_route_text]
  if {![llength $counts]} { error "route_final: no violation count in the router's report" }
  puts "route_final: [lindex $counts end] violations left by the router"
  lappend rounds "round $round routing: [lindex $counts end] violations left by the router"
}

# The last round's database is the stage's output, unchanged since its extraction. Its pins over the
# slew and capacitance limits at ss on that extraction are listed for the ECO, which may add none.
file copy -force $flow_out/${stage_out}_round$round.odb $flow_out/$stage_out.odb
set electrical [closure_electrical $flow_out/${stage_out}_electrical.rpt]
puts "route_final: [dict size $electrical] pins over the slew or capacitance limit at ss"
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 > $flow_out/${stage_out}_hold_path.rpt
report_checks -path_delay min -corner typ -fields {fanout cap slew} -digits 3 >> $flow_out/${stage_out}_hold_path.rpt
set report [open $flow_out/$stage_out.rpt w]
puts $report "route_final: hold on sign-off's parasitics of each round's routes, margin of repair $hold_margin ns"
foreach line $rounds { puts $report $line }
close $report
set unmet [dict size $failing]
puts "route_final: [expr {$unmet ? "$unmet endpoints still miss hold after $closure_rounds repairs" : "no endpoint misses hold"}]\
  on the extraction of the stage's routes"
