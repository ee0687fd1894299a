source [file join [file dirname [info script]] .. flow common.tcl]

set eco_dir [file dirname [info script]]
set eco_out $::env(FLOW_OUT)
set base_flow $::env(ECO_BASE_FLOW)
set detailed_route_enabled [expr {$::env(ECO_DETAILED_ROUTE) ne "0"}]
set route_iterations $::env(ECO_ROUTE_ITERATIONS)
set antenna_rounds 3

# The SRAM views are the base flow's own run-time copies
set macro_lef $base_flow/views/$macro_master.lef
set macro_lib $base_flow/views/${macro_master}_TT_1p8V_25C.lib
set macro_fast_lib $base_flow/views/${macro_master}_TT_1p8V_25C_fast.lib

read_views
read_db $base_flow/final.odb
read_corners
set_thread_count 4
set block [ord::get_db_block]
set db [ord::get_db]

# BASE PLACEMENT
set base_places {}
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# NETLIST PATCH
set dump [open $eco_out/base_netlist.txt w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $dump [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
}
foreach inst [$block getInsts] {
  set fields [list inst [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    lappend fields [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
  }
  puts $dump [join $fields \t]
}
close $dump
exec $::env(PYTHON) $eco_dir/netlist_patch.py --base $eco_out/base_netlist.txt \
  --patched $::env(ECO_SYNTH)/cells.json --points $::env(ECO_POINTS)/report.json --liberty [lindex $slow_libs 0] \
  --edits $eco_out/netlist_edits.tcl --report $eco_out/netlist_patch.rpt >@ stdout 2>@ stderr

# The global router follows every change to the netlist and the placement from here on
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

set added_cells {}
set new_registers {}
set touched_nets {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc eco_add_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  odb::dbNet_create $::block $name
}

proc eco_add_cell {name master connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect [eco_net $net] }
  lappend ::added_cells $inst
}

# New registers are scan flops like every other; clock, scan enable and chain are joined below
proc eco_add_register {name master connections} {
  set inst [odb::dbInst_create $::block [scan_twin [$::db findMaster $master]] $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect [eco_net $net] }
  lappend ::added_cells $inst
  lappend ::new_registers $inst
}

proc eco_reconnect {name pin net} {
  set iterm [[$::block findInst $name] findITerm $pin]
  lappend ::touched_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_net $net]
}

source $eco_out/netlist_edits.tcl

# DEAD GATES
# A gate whose outputs reach nothing goes, and so do its input nets once nothing else reads them
proc dead_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match *__diode_* [[[$load getInst] getMaster] getName]]} { return 0 }
    }
  }
  return [expr {$outputs > 0 && ![regexp {__(s?e?df|s?dl)} [$master getName]]}]
}

set removed_cells {}
set removed_nets {}
set candidates {}
foreach name $touched_nets {
  foreach iterm [[$block findNet $name] getITerms] { if {[$iterm isOutputSignal]} { lappend candidates [$iterm getInst] } }
}
while {[llength $candidates]} {
  set next {}
  foreach inst [lsort -unique $candidates] {
    if {[lsearch -exact $removed_cells [$inst getName]] >= 0 || ![dead_gate $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend inputs $net
        lappend removed_nets [$net getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend next [$iterm getInst] }
      }
    }
  }
  set candidates $next
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} { odb::dbNet_destroy $net }
}
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] dead gates removed"

# FIRST PLACES
# Each new cell starts on the neighbour nearest to the centre of the cells that share its nets, new
# ones included once they have a place, so that it starts in a row rather than over a macro. Nets
# wider than a leaf cluster are left out.
proc neighbour_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  set locations {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ([dict exists $placed $neighbour] && ![dict get $placed $neighbour])} continue
      lassign [$neighbour getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
      if {![[$neighbour getMaster] isBlock]} { lappend locations [list $other_x $other_y] }
    }
  }
  if {!$count} { return "" }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set best ""
  foreach location $locations {
    lassign $location other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $location
      set best_distance $distance
    }
  }
  return $best
}

set placed {}
foreach inst $added_cells { dict set placed $inst 0 }
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added_cells {
    set centre [neighbour_centre $inst $placed]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    dict set placed $inst 1
  }
}
foreach inst $added_cells {
  if {![dict get $placed $inst]} { error "eco: [$inst getName] has no placed neighbour" }
}

# CLOCK AND SCAN OF THE NEW REGISTERS
# A new register takes the clock leaf, scan enable and reset of the nearest register of its own bus,
# which shares its clock gate, and the chain passes through the new registers right after one of them
proc bus_name {inst} {
  return [regsub {\\\[\d+\\\].*$} [$inst getName] {}]
}

proc siblings {inst} {
  set found {}
  set bus [bus_name $inst]
  foreach other [$::block getInsts] {
    if {$other eq $inst || [lsearch -exact $::new_registers $other] >= 0} continue
    if {[bus_name $other] eq $bus && [$other findITerm CLK] ne "NULL" && [$other findITerm SCD] ne "NULL"} {
      lappend found $other
    }
  }
  if {![llength $found]} { error "eco: no register of the bus [bus_name $inst] for [$inst getName]" }
  return $found
}

proc nearest {inst others} {
  lassign [$inst getLocation] x y
  set best ""
  foreach other $others {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Scan loads of a register output: the next register's scan input, a lockup latch or the chain's end
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")
        || ([string match scan_out_buffer_* [$inst getName]] && $pin eq "A")} {
      lappend loads $iterm
    }
  }
  return $loads
}

set scan_splices {}
foreach inst $new_registers {
  set sibling [nearest $inst [siblings $inst]]
  $inst setLocation {*}[$sibling getLocation]
  foreach pin {CLK SCE} { [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet] }
  puts "eco: [$inst getName] clocked by [[[$inst findITerm CLK] getNet] getName] like [$sibling getName]"
  dict lappend scan_splices [bus_name $inst] $inst
}

dict for {bus registers} $scan_splices {
  set registers [lmap entry [lsort -dictionary -index 0 [lmap inst $registers {list [$inst getName] $inst}]] {lindex $entry 1}]
  # The chain is opened after a register of the bus whose successor is of the bus too, where there is one
  set candidates {}
  foreach sibling [siblings [lindex $registers 0]] {
    foreach load [scan_loads [[$sibling findITerm Q] getNet]] {
      if {[bus_name [$load getInst]] eq $bus} { lappend candidates $sibling }
    }
  }
  if {![llength $candidates]} { set candidates [siblings [lindex $registers 0]] }
  set after [nearest [lindex $registers 0] $candidates]
  set net [[$after findITerm Q] getNet]
  set successors [scan_loads $net]
  set bterms [lsearch -all -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_out*]
  foreach inst $registers {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  foreach iterm $successors {
    $iterm disconnect
    $iterm connect $net
  }
  foreach name $bterms {
    set bterm [$block findBTerm $name]
    $bterm disconnect
    $bterm connect $net
  }
  puts "eco: scan chain opened after [$after getName] for [llength $registers] registers"
}

# The gates follow the registers to their leaf
for {set round 0} {$round < 3} {incr round} {
  foreach inst $added_cells {
    if {[lsearch -exact $new_registers $inst] < 0} { $inst setLocation {*}[neighbour_centre $inst $placed] }
  }
}

# A driver at a patch point takes over the fanout of a buffered register output, so new gates are
# sized up by their fanout
foreach inst $added_cells {
  if {[lsearch -exact $new_registers $inst] >= 0} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    set drive [expr {$loads > 12 ? 4 : ($loads > 5 ? 2 : 0)}]
    if {!$drive} continue
    regsub {_\d+$} [[$inst getMaster] getName] _$drive stronger
    set master [$db findMaster $stronger]
    if {$master ne "NULL"} { $inst swapMaster $master }
  }
}

# LEGALIZATION
# Every other cell is locked, so that only new cells move, and fill within reach of each new cell
# goes. Where a wide flop finds no gap, the reach grows, and in the last round the plain gates beside
# the new cells may move too. Clock cells and registers stay where they are in every round. The gaps
# are filled again after routing.
proc near_new_cell {inst reach} {
  lassign [$inst getLocation] x y
  foreach new $::added_cells {
    lassign [$new getLocation] new_x new_y
    if {abs($new_x - $x) < $reach && abs($new_y - $y) < $reach} { return 1 }
  }
  return 0
}

proc movable_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {__(s?e?df|s?dl|clk|conb)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc legalize {} {
  set block $::block
  set fill_removed 0
  foreach {reach free_reach} {20 0 40 0 80 0 80 10 80 25} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER" && [near_new_cell $inst [dbu $reach]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $::added_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
      if {$free_reach && [movable_gate $inst] && [near_new_cell $inst [dbu $free_reach]]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    foreach inst $::added_cells { $inst setPlacementStatus PLACED }
    set failed [catch {detailed_placement -max_displacement {500 100}} message]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "eco: legalization with fill taken out to $reach um and gates free to $free_reach um:\
      [expr {$failed ? "failed" : "done"}]"
    if {!$failed} { return $fill_removed }
  }
  error "eco: the new cells found no legal place: $message"
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set fill_removed [legalize]

# NEW NETS REPAIR
# Every base net is dont_touch while the electrical repair runs, so that only nets driven by new
# cells get buffers. The register outputs cross from the parser to the bin processor and need them.
# Timing repair is left out: with the base held it stopped on ODB-0372, a pin of a dont_touch net.
set ::clock_tree_built 1
read_checked_sdc constraints/flow.sdc
set_wire_parasitics
set new_nets {}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend new_nets [[$iterm getNet] getName] }
  }
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend held [$net getName] }
}
set wanted {}
foreach name $new_nets { dict set wanted [string map {\\ ""} $name] 1 }
set repaired [lmap net [get_nets *] {expr {[dict exists $wanted [get_full_name $net]] ? $net : [continue]}}]
if {[llength $repaired] != [llength [lsort -unique $new_nets]]} {
  error "eco: [llength $repaired] of [llength [lsort -unique $new_nets]] new nets found by the timer"
}
set_dont_touch [get_nets *]
unset_dont_touch $repaired
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch [get_nets *]
foreach name $held { [$block findNet $name] setDoNotTouch 1 }
set buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added_cells $inst
    incr buffers
  }
}
puts "eco: $buffers buffers on the new nets"
if {$buffers} { incr fill_removed [legalize] }

check_placement -verbose

# ROUTING
# Wires of every net whose pins changed are destroyed, so that both routers take them afresh
set changed_nets {}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend changed_nets [$iterm getNet] }
  }
}
foreach name [concat $touched_nets $removed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend changed_nets $net }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion -congestion_report_file $eco_out/eco_congestion.rpt
puts "eco: [llength $changed_nets] nets routed again"

# ANTENNAS
proc antenna_violations {nets report} {
  set count 0
  foreach net $nets {
    utl::teeStringBegin
    check_antennas -net [$net getName]
    set text [utl::teeStringEnd]
    if {[regexp {Found (\d+) net violations} $text -> found]} {
      incr count $found
      if {$found} { puts $report [$net getName] }
    }
  }
  return $count
}

set antenna_report [open $eco_out/eco_antennas.rpt w]
set antenna_global [antenna_violations $changed_nets $antenna_report]
puts "eco: $antenna_global antenna violations on the global routes of the changed nets"
set diodes_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *__diode_*]]
if {$antenna_global} {
  repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
}

# DETAILED ROUTE
# The router works over the whole die whatever the change, and on a base whose own routing is not
# clean it spends each iteration on the base's markers; ECO_ROUTE_ITERATIONS bounds it
set antenna_detailed -1
if {$detailed_route_enabled} {
  for {set round 0} {$round < $antenna_rounds} {incr round} {
    detailed_route -output_drc $eco_out/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set antenna_detailed [antenna_violations $changed_nets $antenna_report]
    puts "eco: round $round, $antenna_detailed antenna violations on the changed nets"
    if {!$antenna_detailed} break
    repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
  }
}
close $antenna_report
set diodes_added [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *__diode_*]] - $diodes_before}]

# FILL
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches
write_db $eco_out/final.odb
write_def $eco_out/final.def
write_verilog $eco_out/final.v
write_verilog -include_pwr_gnd $eco_out/final_power.v

# SCAN CHAINS
# The next chain member after a net, searched through repair and hold buffers: a flop's scan input, a lockup
# latch, or the scan output at the chain's end
proc scan_next {net} {
  set queue [list $net]
  for {set i 0} {$i < [llength $queue] && $i < 64} {incr i} {
    set current [lindex $queue $i]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} { return [list $inst Q] }
    }
    set out [lsearch -inline -glob [lmap bterm [$current getBTerms] {$bterm getName}] scan_out_*]
    if {$out ne ""} { return [list $out ""] }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__((clk)?buf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  error "eco: scan chain lost after net [$net getName]"
}

set chains [open $eco_out/scan_chains.txt w]
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in_(core|dec)} [$bterm getName]]} continue
  set net [$bterm getNet]
  set members {}
  while {1} {
    lassign [scan_next $net] next pin
    if {$pin eq ""} break
    lappend members [$next getName]
    set net [[$next findITerm $pin] getNet]
  }
  set flops [llength [lsearch -all -not -glob $members scan_lockup_*]]
  incr chained $flops
  puts $chains "chain [$bterm getName] $next $flops"
  foreach name $members { puts $chains "  $name" }
}
close $chains

# Each chain must equal the base's listing once the new registers are left out
proc read_chains {file} {
  set chains {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\S+)} $line -> name]} {
      set chain $name
      dict set chains $chain {}
    } elseif {[regexp {^  (\S+)} $line -> member]} {
      dict lappend chains $chain $member
    }
  }
  close $handle
  return $chains
}
set new_names [lmap inst $new_registers {$inst getName}]
set base_chains [read_chains $base_flow/scan_chains.txt]
set eco_chains [read_chains $eco_out/scan_chains.txt]
set chains_changed {}
dict for {chain members} $eco_chains {
  set kept [lmap member $members {expr {[lsearch -exact $new_names $member] >= 0 ? [continue] : $member}}]
  if {![dict exists $base_chains $chain] || $kept ne [dict get $base_chains $chain]} {
    error "eco: chain $chain differs from the base's listing beyond the new registers"
  }
  if {$kept ne $members} { lappend chains_changed $chain }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} { error "eco: chains hold $chained of $scan_flops scan flops" }

# REPORT
set moved {}
set base_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} continue
  incr base_count
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_places $name]} { lappend moved $name }
}
set fill_added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO_FILLER_*]]

if {$detailed_route_enabled} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted from the detailed routes"
} else {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes; detailed routing was not run"
}

set report [open $eco_out/eco.rpt w]
puts $report "base: $base_flow/final.odb"
puts $report "cells added: [llength $added_cells] ([llength $new_registers] registers)"
set masters {}
foreach inst $added_cells { dict incr masters [[$inst getMaster] getName] }
dict for {master count} $masters { puts $report "  $count $master" }
puts $report "cells removed as dead: [llength $removed_cells]"
foreach name $removed_cells { puts $report "  $name" }
puts $report "base cells moved: [llength $moved] of $base_count compared"
foreach name $moved { puts $report "  $name" }
puts $report "fill: $fill_removed removed, $fill_added placed"
puts $report "antenna diodes added: $diodes_added"
puts $report "nets routed again: [llength $changed_nets]"
puts $report "scan chains: [dict size $eco_chains] traced, the new registers in [join $chains_changed {, }], the rest as in the base's listing"
puts $report "antenna violations on changed nets: $antenna_global on the global routes, [expr {$antenna_detailed < 0 ? "not checked on detailed routes" : "$antenna_detailed on the detailed routes"}]"
puts $report "detailed route: [expr {$detailed_route_enabled ? "$route_iterations as last iteration" : "not run"}]"
puts $report "timing: parasitics $parasitics"
report_clock_slack slow max $report
report_clock_slack fast min $report
set through {}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
  }
}
set path [lindex [find_timing_paths -path_delay max -corner slow -through $through] 0]
puts $report [format "worst setup path through a new cell: slack %.3f ns, %s to %s" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
set path [lindex [find_timing_paths -path_delay min -corner fast -through $through] 0]
puts $report [format "worst hold path through a new cell: slack %.3f ns, %s to %s" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $report
report_checks -path_delay max -corner slow -through $through -fields {fanout cap slew} -digits 3 > $eco_out/eco_setup_path.rpt
report_checks -path_delay min -corner fast -through $through -fields {fanout cap slew} -digits 3 > $eco_out/eco_hold_path.rpt
