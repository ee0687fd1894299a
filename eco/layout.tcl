source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow guides.tcl]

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
# Each new gate starts on the neighbour nearest to the centre of the cells that share its nets, new
# ones included once they have a place, so that it starts in a row rather than over a macro. Nets
# wider than a leaf cluster are left out. The new registers have no place yet, so the skip logic
# gathers at its base loads and the registers' input logic at theirs.
proc neighbour_centre {inst placed {pins all}} {
  set x 0
  set y 0
  set count 0
  set locations {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} continue
    if {$pins eq "outputs" && ![$iterm isOutputSignal]} continue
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

set new_gates [lmap inst $added_cells {expr {[lsearch -exact $new_registers $inst] >= 0 ? [continue] : $inst}}]
set placed {}
foreach inst $added_cells { dict set placed $inst 0 }
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_gates {
    set centre [neighbour_centre $inst $placed]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    dict set placed $inst 1
  }
}
foreach inst $new_gates {
  if {![dict get $placed $inst]} { error "eco: [$inst getName] has no placed neighbour" }
}

# CLOCK LEAVES
# The clock gate above a clock net, if any, and the port at its root. Only buffers may stand between
# them, so that every leaf found here has the edge of its port.
proc clock_root {net} {
  set gate ""
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list $gate [[lindex [$net getBTerms] 0] getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      if {$gate ne ""} { return "" }
      set gate $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set clock_roots {}
proc leaf_root {net} {
  set name [$net getName]
  if {![dict exists $::clock_roots $name]} { dict set ::clock_roots $name [clock_root $net] }
  return [dict get $::clock_roots $name]
}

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

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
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

# A chain may be opened after a register whose scan successor is a register on the same leaf, so
# that the new registers add no passage from one clock leaf to another
proc chain_anchor {inst} {
  set loads [scan_loads [[$inst findITerm Q] getNet]]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "SCD"} { return 0 }
  return [expr {[[[[lindex $loads 0] getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
}

# Each new register takes the clock leaf and the place of an existing register, one after which the
# chain can be opened. ECO_REGISTER_LEAF chooses it:
#   bus            a register of its own bus, on the bus's clock gate, nearest to the outputs' loads
#   ungated_bus    a register on an ungated leaf from the same clock port, nearest to the bus
#   ungated_loads  the same, nearest to the centre of the outputs' loads
#   ungated_middle the same, nearest to the point halfway between those two
# On an ungated leaf a hold multiplexer on the D input stands in for the bus's clock gate.
set register_leaf $::env(ECO_REGISTER_LEAF)
if {$register_leaf ni {bus ungated_bus ungated_loads ungated_middle}} { error "eco: ECO_REGISTER_LEAF=$register_leaf is not known" }
set bus_registers [siblings [lindex $new_registers 0]]
set bus_root [leaf_root [[[lindex $bus_registers 0] findITerm CLK] getNet]]
if {$bus_root eq ""} { error "eco: no clock port found above [[lindex $bus_registers 0] getName]" }
lassign $bus_root bus_gate clock_port

proc centre {insts outputs} {
  set x 0
  set y 0
  foreach inst $insts {
    set location [expr {$outputs ? [neighbour_centre $inst $::placed outputs] : [$inst getLocation]}]
    if {$location eq ""} { error "eco: the outputs of [$inst getName] reach no placed cell" }
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

lassign [centre $bus_registers 0] bus_x bus_y
lassign [centre $new_registers 1] loads_x loads_y
switch $register_leaf {
  ungated_bus { lassign [list $bus_x $bus_y] target_x target_y }
  ungated_middle { lassign [list [expr {($bus_x + $loads_x) / 2}] [expr {($bus_y + $loads_y) / 2}]] target_x target_y }
  default { lassign [list $loads_x $loads_y] target_x target_y }
}

set anchor ""
foreach inst [expr {$register_leaf eq "bus" ? $bus_registers : [$block getInsts]}] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm SCD] eq "NULL" || [lsearch -exact $new_registers $inst] >= 0} continue
  set reach [distance $inst $target_x $target_y]
  if {$anchor ne "" && $reach >= $anchor_distance} continue
  if {$register_leaf ne "bus" && [leaf_root [[$inst findITerm CLK] getNet]] ne [list "" $clock_port]} continue
  if {![chain_anchor $inst]} continue
  set anchor $inst
  set anchor_distance $reach
}
if {$anchor eq ""} { error "eco: no register to join for ECO_REGISTER_LEAF=$register_leaf" }
set leaf [[$anchor findITerm CLK] getNet]
set leaf_gate [lindex [leaf_root $leaf] 0]
foreach inst $new_registers { $inst setLocation {*}[$anchor getLocation] }
puts [format "eco: new registers join %s after %s, %.1f um from the spot chosen by %s" \
  [$leaf getName] [$anchor getName] [microns $anchor_distance] $register_leaf]

# HOLD MULTIPLEXERS
# One buffer takes the enable from its base driver, which is a small gate and must not see the
# multiplexers, and stands beside the bus's clock gate. Each multiplexer stands beside its register, so
# that the long wire between the gate and the registers is the enable's, which a buffer drives and the
# new-net repair below gives repeaters. Up to run 24 the multiplexers stood beside the gate and drove
# that wire themselves: in shift mode the reset's 5 ns max_delay then reached adapt[13]'s D pin 0.623 ns
# late at ss, 1.39 ns of it in the multiplexer and the two repeaters after it.
if {$leaf_gate ne $bus_gate} {
  set enable [[$bus_gate findITerm GATE] getNet]
  eco_add_net eco_hold_enable
  eco_add_cell eco_hold_enable_buffer sky130_fd_sc_hd__buf_2 [list A [$enable getName] X eco_hold_enable]
  [lindex $added_cells end] setLocation {*}[$bus_gate getLocation]
  foreach inst $new_registers {
    regexp {\[(\d+)\\?\]} [$inst getName] -> bit
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    [$inst findITerm D] disconnect
    eco_add_net eco_hold_$bit
    eco_add_cell eco_hold_mux_$bit sky130_fd_sc_hd__mux2_1 \
      [list A0 [$output getName] A1 [$data getName] S eco_hold_enable X eco_hold_$bit]
    [$inst findITerm D] connect [eco_net eco_hold_$bit]
    [lindex $added_cells end] setLocation {*}[$inst getLocation]
  }
  puts "eco: hold multiplexers on [llength $new_registers] registers, enabled by [$enable getName]"
}

# CLOCK, RESET AND SCAN OF THE NEW REGISTERS
# The reset comes from the copy of its buffer tree that is nearest to each register
proc buffer_tree {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

foreach inst $new_registers {
  foreach pin {CLK SCE} { [$inst findITerm $pin] connect [[$anchor findITerm $pin] getNet] }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} continue
  lassign [$inst getLocation] x y
  set nearest ""
  foreach net [buffer_tree [$reset getNet]] {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "RESET_B" || [lsearch -exact $new_registers $other] >= 0} continue
      if {$nearest eq "" || [distance $other $x $y] < $nearest_distance} {
        set nearest $net
        set nearest_distance [distance $other $x $y]
      }
    }
  }
  if {$nearest ne ""} {
    $reset disconnect
    $reset connect $nearest
  }
}
set registers [lmap entry [lsort -dictionary -index 0 [lmap inst $new_registers {list [$inst getName] $inst}]] {lindex $entry 1}]
set net [[$anchor findITerm Q] getNet]
set successors [scan_loads $net]
foreach inst $registers {
  [$inst findITerm SCD] connect $net
  set net [[$inst findITerm Q] getNet]
}
foreach iterm $successors {
  $iterm disconnect
  $iterm connect $net
}
puts "eco: scan chain opened after [$anchor getName] for [llength $registers] registers"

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
# are filled after routing, and a filler that lands where a removed one stood takes back its name.
proc near_new_cell {inst reach} {
  lassign [$inst getLocation] x y
  foreach new $::legalize_free {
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

# After fill placement, a filler that lies exactly where a removed one stood takes back its name
proc restore_fill {} {
  set restored 0
  foreach inst [$::block getInsts] {
    if {![string match ECO_FILLER_* [$inst getName]]} continue
    set key [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $::fill_places $key]} continue
    set name [dict get $::fill_places $key]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::block [$::db findMaster [lindex $key 0]] $name]
    $inst setOrient $orient
    $inst setLocation {*}[lrange $key 1 2]
    $inst setPlacementStatus PLACED
    dict unset ::removed_fill $name
    incr restored
  }
  return $restored
}

set removed_fill {}
proc legalize {{free {}}} {
  set block $::block
  if {![llength $free]} { set free $::added_cells }
  set ::legalize_free $free
  foreach {reach free_reach} {20 0 40 0 80 0 80 10 80 25} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER" && [near_new_cell $inst [dbu $reach]]} {
        dict set ::removed_fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $free $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
      if {$free_reach && [movable_gate $inst] && [near_new_cell $inst [dbu $free_reach]]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    foreach inst $free { $inst setPlacementStatus PLACED }
    set failed [catch {detailed_placement -max_displacement {500 100}} message]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "eco: legalization with fill taken out to $reach um and gates free to $free_reach um:\
      [expr {$failed ? "failed" : "done"}]"
    if {!$failed} return
  }
  error "eco: the new cells found no legal place: $message"
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
legalize

# NEW NETS REPAIR
# Every base net is dont_touch while the electrical repair runs, so that only nets driven by new
# cells get buffers. The inputs of the new registers cross from the parser to the bin processor.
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
# The skip decision crosses from the P registers to the weight update in one net, and the new
# registers' inputs cross from the parser. A tighter slew and a wire length limit on the new nets
# put repeaters along them.
set new_net_slew_margin 40
set new_net_wire_length 250
set_dont_touch [get_nets *]
unset_dont_touch $repaired
estimate_parasitics -placement
repair_design -slew_margin $new_net_slew_margin -cap_margin 10 -max_wire_length $new_net_wire_length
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
if {$buffers} legalize

# TIMING REPAIR
# Only new cells may change size, so every base cell is dont_touch while it runs. The base nets stay
# free, because sizing a new cell on a dont_touch net stops on ODB-0372, and buffering is left out
# so that no base net gets a buffer.
proc patch_pins {} {
  set pins {}
  foreach inst $::added_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
  }
  return $pins
}

proc patch_path {delay corner} {
  return [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -through [patch_pins]] 0]
}

# The placement estimate reads about 0.3 ns better than the global routes on the patch path
set patch_setup_margin 0.3
estimate_parasitics -placement
set setup_placed [get_property [patch_path max slow] slack]
puts [format "eco: worst setup slack through the patch after placement %.3f ns" $setup_placed]
set masters {}
foreach inst $added_cells { dict set masters $inst [[$inst getMaster] getName] }
# Base gates on the patch's failing paths may change size too. On run 22's base the placement estimate
# read -0.936 ns through the patch with only the new cells free, and the base gates after the patch
# point (an or3_1, a buf_2 with ten loads, a nand2_1 on 78 fF) gave much of it. Registers, clock cells,
# tie cells and macros stay as they are (movable_gate).
set free_base {}
if {$setup_placed < $patch_setup_margin} {
  foreach path [find_timing_paths -path_delay max -corner slow -through [patch_pins] -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $patch_setup_margin] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL" || [dict exists $masters $inst] || [$inst isDoNotTouch] || ![movable_gate $inst]} continue
      dict set free_base $inst [[$inst getMaster] getName]
    }
  }
}
puts "eco: [dict size $free_base] base gates on the patch's failing paths free to change size"
if {$setup_placed < $patch_setup_margin} {
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set held_cells $inst 1
    } elseif {![dict exists $masters $inst] && ![dict exists $free_base $inst]} {
      $inst setDoNotTouch 1
    }
  }
  repair_timing -setup -setup_margin $patch_setup_margin -sequence sizeup,swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -skip_vt_swap -max_passes 20
  foreach inst [$block getInsts] {
    if {![dict exists $held_cells $inst]} { $inst setDoNotTouch 0 }
  }
}
set resized [llength [lmap inst $added_cells {expr {[[$inst getMaster] getName] eq [dict get $masters $inst] ? [continue] : $inst}}]]
puts "eco: $resized new cells resized"
set base_resized [dict keys [dict filter $free_base script {inst master} {expr {[[$inst getMaster] getName] ne $master}}]]
puts "eco: [llength $base_resized] base gates resized"
if {$resized || [llength $base_resized]} { legalize [concat $added_cells $base_resized] }

# HOLD REPAIR
# A hold path through the patch gets a delay cell in front of the input pin of a new gate on it, the
# one with the most setup slack through it, so that only that branch is slowed and no base load sees a
# new cell. repair_timing -hold is not used: it buffers at the endpoint, on a base net. On run 24's base
# the placement estimate here gave +0.096 ns at ff through eco_cell_52 and eco_cell_53 from
# u_weight_update.freeze_held, and sign-off's extraction of the routes -0.024 ns, so the margin is 0.2 ns.
set patch_hold_margin 0.2
set hold_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set hold_setup_floor 1.5                     ;# ns of setup at ss through the pin before a delay cell goes in
set hold_cells {}
proc hold_candidates {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL" || [lsearch -exact $::added_cells $inst] < 0 || [lsearch -exact $::hold_cells $inst] >= 0} continue
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    if {$iterm eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
    lappend pins [list $pin $iterm]
  }
  return $pins
}
proc setup_through {pin} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -through $pin] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}
estimate_parasitics -placement
set hold_path [patch_path min fast]
set hold_placed [expr {$hold_path eq "" ? "none" : [format %.3f [get_property $hold_path slack]]}]
puts "eco: worst hold slack through the patch after placement $hold_placed ns"
set hold_skipped {}
for {set round 0} {$round < 10} {incr round} {
  set failing [find_timing_paths -path_delay min -corner fast -through [patch_pins] -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $patch_hold_margin -sort_by_slack]
  set best ""
  foreach path $failing {
    foreach candidate [hold_candidates $path] {
      lassign $candidate pin iterm
      set slack [setup_through $pin]
      if {$slack >= $hold_setup_floor && ($best eq "" || $slack > [lindex $best 2])} { set best [list $pin $iterm $slack] }
    }
    if {$best ne ""} break
    lappend hold_skipped [get_full_name [get_property $path endpoint]]
  }
  if {$best eq ""} break
  lassign $best pin iterm slack
  set name eco_hold_delay_[llength $hold_cells]
  set source [$iterm getNet]
  eco_add_net ${name}_out
  eco_add_cell $name $hold_delay_cell [list A [$source getName] X ${name}_out]
  $iterm disconnect
  $iterm connect [eco_net ${name}_out]
  set cell [lindex $added_cells end]
  $cell setLocation {*}[[$iterm getInst] getLocation]
  lappend hold_cells $cell
  estimate_parasitics -placement
  puts [format "eco: %s in front of %s, setup through it %.3f ns before and %.3f ns after" $name \
    [get_full_name $pin] $slack [setup_through $pin]]
}
if {[llength $hold_cells]} { legalize $hold_cells }
estimate_parasitics -placement
set hold_path [patch_path min fast]
set hold_repaired [expr {$hold_path eq "" ? "none" : [format %.3f [get_property $hold_path slack]]}]
puts "eco: [llength $hold_cells] hold delay cells, worst hold slack through the patch $hold_repaired ns"
if {[llength $hold_skipped]} { puts "eco: hold paths with no new gate input of enough setup slack: [lsort -unique $hold_skipped]" }

check_placement -verbose

# ROUTING
# Wires of every net whose pins changed are destroyed, so that both routers take them afresh
set changed_nets {}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend changed_nets [$iterm getNet] }
  }
}
foreach inst $base_resized {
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
global_route -end_incremental -allow_congestion
puts "eco: [llength $changed_nets] nets routed again"

# A rerouted net that the global router sends far round the congestion is held to the box of its pins
# (flow/guides.tcl)
set guide_reach 50.0
proc hold_changed_guides {nets} {
  set held 0
  foreach net $nets {
    if {[$net getSigType] eq "SIGNAL"} { incr held [hold_guides $net [dbu $::guide_reach] {met1 met2 met3 met4}] }
  }
  puts "eco: $held of [llength $nets] rerouted nets held to the box of their pins"
  return $held
}
set guides_held [hold_changed_guides $changed_nets]

# ANTENNAS
# repair_antennas works on every net of the block, and on the run-12 base it would add diodes to 1,604
# base nets. A changed net that breaks a rule gets a diode beside each of its loads instead, and is
# routed again.
proc antenna_violations {nets report} {
  set violating {}
  foreach net $nets {
    utl::teeStringBegin
    check_antennas -net [$net getName]
    set text [utl::teeStringEnd]
    if {[regexp {Found (\d+) net violations} $text -> found] && $found} {
      lappend violating $net
      puts $report [$net getName]
    }
  }
  return $violating
}

set diodes {}
proc add_diodes {nets} {
  global_route -start_incremental -allow_congestion
  set first [llength $::diodes]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name eco_diode_[llength $::diodes]
      eco_add_cell $name $::antenna_diode [list DIODE [$net getName]]
      set diode [$::block findInst $name]
      $diode setLocation {*}[[$iterm getInst] getLocation]
      lappend ::diodes $diode
    }
  }
  # The routed new cells stay where they are
  legalize [lrange $::diodes $first end]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  incr ::guides_held [hold_changed_guides $nets]
}

set antenna_report [open $eco_out/eco_antennas.rpt w]
set violating [antenna_violations $changed_nets $antenna_report]
set antenna_global [llength $violating]
puts "eco: $antenna_global antenna violations on the global routes of the changed nets"
if {$antenna_global} { add_diodes $violating }

# DETAILED ROUTE
# The router works over the whole die whatever the change, and on a base whose own routing is not
# clean it spends each iteration on the base's markers; ECO_ROUTE_ITERATIONS bounds it
# On run 17's base the router stopped with DRT-1231 on a pin of a net that the ECO did not touch. The
# wires of such a net are destroyed as well, and the router starts again.
proc route_detailed {} {
  set unrouted {}
  set rejected {}
  while {1} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::eco_out/eco_route_drc.rpt -droute_end_iter $::route_iterations -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set released [release_rejected_guides $::block $text]
    if {$released ne ""} {
      if {[llength $rejected] >= 10} { error $message }
      lappend rejected $released
      puts "eco: DRT-0218 on $released, the global router's guides put back"
      continue
    }
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      error $message
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: DRT-1231 names $inst_name, which is not in the block" }
    set net [[$inst findITerm $pin_name] getNet]
    if {[lsearch -exact $unrouted $net] >= 0 || [llength $unrouted] >= 10} { error $message }
    lappend unrouted $net
    puts "eco: DRT-1231 on $inst_name/$pin_name, wires of [$net getName] destroyed"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return $unrouted
}

set antenna_detailed -1
set route_seconds {}
set access_nets {}
if {$detailed_route_enabled} {
  for {set round 0} {$round < $antenna_rounds} {incr round} {
    set start [clock seconds]
    lappend access_nets {*}[route_detailed]
    lappend route_seconds [expr {[clock seconds] - $start}]
    set violating [antenna_violations $changed_nets $antenna_report]
    set antenna_detailed [llength $violating]
    puts "eco: round $round, $antenna_detailed antenna violations on the changed nets"
    if {!$antenna_detailed} break
    # Diodes go in only where a router run follows. On run 26's base the last round added them anyway, and
    # after its incremental global route 17 changed nets, the diode's among them, had no wires, which no
    # router then put back, so sign-off found them without parasitics. A violation of the last round
    # stays listed instead
    if {$round == $antenna_rounds - 1} break
    add_diodes $violating
  }
}
close $antenna_report

# FILL
filler_placement -prefix ECO_FILLER_ $fill_cells
set fill_places {}
dict for {name record} $removed_fill { dict set fill_places [lrange $record 0 2] $name }
set fill_restored [restore_fill]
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
puts $report "base gates resized on the patch's paths: [llength $base_resized]"
foreach inst $base_resized { puts $report "  [$inst getName] [dict get $free_base $inst] to [[$inst getMaster] getName]" }
puts $report "hold delay cells: [llength $hold_cells], worst hold slack through the patch at ff by placement estimate $hold_placed ns before and $hold_repaired ns after"
puts $report "base cells moved: [llength $moved] of $base_count compared"
foreach name $moved { puts $report "  $name" }
puts $report "fill: [expr {[dict size $removed_fill] + $fill_restored}] removed, $fill_restored put back under their names, $fill_added placed as new"
puts $report "antenna diodes added: [llength $diodes]"
puts $report "nets held to the box of their pins after global routing: $guides_held"
puts $report "nets routed again: [llength $changed_nets], and [llength $access_nets] untouched nets after DRT-1231[expr {[llength $access_nets] ? " ([join [lmap net $access_nets {$net getName}] {, }])" : ""}]"
puts $report "scan chains: [dict size $eco_chains] traced, the new registers in [join $chains_changed {, }], the rest as in the base's listing"
puts $report "antenna violations on changed nets: $antenna_global on the global routes, [expr {$antenna_detailed < 0 ? "not checked on detailed routes" : "$antenna_detailed on the detailed routes"}]"
puts $report "detailed route: [expr {$detailed_route_enabled ? "[llength $route_seconds] runs to iteration $route_iterations, [join $route_seconds { s, }] s" : "not run"}]"
# The timing part of the report runs under catch: in a trial of the base's route ECO stage with held
# guides, timing after detailed routing stopped with a Tcl error that named no command of the script
# (run 23's record). A failure is written into the report and the log with its trace.
proc eco_timing_report {report} {
  global eco_out parasitics
  puts $report "timing: parasitics $parasitics"
  report_clock_slack slow max $report
  report_clock_slack fast min $report
  set path [patch_path max slow]
  puts $report [format "worst setup path through a new cell: slack %.3f ns, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set path [patch_path min fast]
  puts $report [format "worst hold path through a new cell: slack %.3f ns, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  close $report
  report_checks -path_delay max -corner slow -through [patch_pins] -fields {fanout cap slew} -digits 3 > $eco_out/eco_setup_path.rpt
  report_checks -path_delay min -corner fast -through [patch_pins] -fields {fanout cap slew} -digits 3 > $eco_out/eco_hold_path.rpt
  report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end > $eco_out/eco_setup_ends.rpt
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $eco_out/eco_worst_setup_path.rpt
}
if {[catch {eco_timing_report $report} message]} {
  set trace $::errorInfo
  catch {close $report}
  set report [open $eco_out/eco.rpt a]
  puts $report "timing: not measured, the timing report failed: $message"
  puts $report $trace
  close $report
  puts "eco: the timing report failed: $trace"
}
