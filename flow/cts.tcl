source [file join [file dirname [info script]] common.tcl]

load_stage detail
read_corners
read_checked_sdc constraints/flow.sdc
set_wire_parasitics
set block [ord::get_db_block]

# CLOCK GATE COPIES
# A clock gate whose registers lie far apart gets a copy for each square of gate_cluster um that holds
# some of them. A gated branch then stays short, and the tree builder no longer delays every other
# branch to match the longest one.
set cluster [dbu $gate_cluster]
set copies 0
foreach gate [$block getInsts] {
  if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr {$x / $cluster}] [expr {$y / $cluster}]" $iterm
  }
  if {[dict size $groups] < 2} continue
  set first 1
  dict for {square sinks} $groups {
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    if {$first} {
      $gate setLocation $x $y
      set first 0
      continue
    }
    set name [$gate getName]_copy[incr copies]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
puts "cts: $copies clock gate copies"

# Every copy loads its gate's enable and test enable nets, which are buffered again before the tree
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers that
# drive and capture them. Their clock pins are taken off the net here and joined to the nearest register
# leaf once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# CLOCK PORT BUFFERS
# The port drove 0.32 pF of wire to the tree's root at the sink centre, 1.1 ns at ss. A strong buffer
# beside each clock pin now drives that wire, and the tree is built below it.
set core [$block getCoreArea]
foreach port {clk_core clk_dec} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [dbu 20], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [dbu 20], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] ${port}_port_buffer]
  set tree_net [odb::dbNet_create $block ${port}_port]
  $tree_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tree_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

# CLOCK TREE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -dont_use_dummy_load -repair_clock_nets

# STRAY SINKS
# The tree builder splits a small register net by count and can leave a sink far from its leaf: on the
# 13 ungated clk_dec registers one leaf took pt_credit_out[1] at the north edge, 1,085 um from its
# buffer, with six credit registers at the south edge, and the routed leaf reached 2.9 ns of slew there
# (runs 13 and 14). A sink farther than stray_reach from its leaf's buffer joins the leaf of the same
# tree whose buffer is nearest to it, if that one is nearer. Leaves of one tree are balanced to one
# another, which keeps the sink's latency near its tree's.
set stray_reach 450.0
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The tree a leaf net belongs to, from the names that the tree builder gives: clknet_1_0_0_ROOT,
# clknet_4_3__leaf_ROOT, clknet_leaf_12_ROOT
proc tree_root {name} {
  if {[regexp {^clknet_(?:leaf_[0-9]+_|(?:[0-9]+_)+_leaf_|(?:[0-9]+_)+)(.+)$} $name -> root]} { return $root }
  return ""
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
proc rejoin_stray_sinks {reach} {
  set block [ord::get_db_block]
  set reach [dbu $reach]
  # Leaf nets: clock nets driven by a buffer that clock at least one register
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [leaf_driver $net]
    if {$driver eq "" || ![regexp {__clkbuf} [[$driver getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N}} { lappend sinks $iterm }
    }
    if {![llength $sinks]} continue
    set root [tree_root [$net getName]]
    if {$root eq ""} continue
    dict set leaves $net [list $driver $root [centre $driver] $sinks]
  }
  set moved {}
  dict for {net record} $leaves {
    lassign $record driver ancestor driver_xy sinks
    foreach iterm $sinks {
      lassign [centre [$iterm getInst]] x y
      set distance [expr {abs($x - [lindex $driver_xy 0]) + abs($y - [lindex $driver_xy 1])}]
      if {$distance <= $reach} continue
      set best ""
      set best_distance $distance
      dict for {other other_record} $leaves {
        if {$other eq $net || [lindex $other_record 1] ne $ancestor} continue
        lassign [lindex $other_record 2] ox oy
        set d [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$d < $best_distance} { set best $other; set best_distance $d }
      }
      if {$best eq "" || $best_distance > $reach} {
        puts [format "cts: %s lies %.0f um from its leaf driver %s, and no leaf of its branch is nearer than %.0f um" \
          [[$iterm getInst] getName] [microns $distance] [$driver getName] [microns $best_distance]]
        continue
      }
      lappend moved [list $iterm $best $distance $best_distance]
    }
  }
  foreach move $moved {
    lassign $move iterm best distance best_distance
    set from [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $best
    puts [format "cts: %s moved from leaf %s (%.0f um) to leaf %s (%.0f um)" [[$iterm getInst] getName] $from \
      [microns $distance] [$best getName] [microns $best_distance]]
  }
  return [llength $moved]
}
puts "cts: [rejoin_stray_sinks $stray_reach] stray clock sinks joined a nearer leaf of their tree"

# MACRO CLOCK PINS
# Each macro clock pin gets a buffer of its own on an ungated register leaf net of its clock, and delay
# cells ahead of it until it sees the mean arrival of the registers that drive that port. The nearest
# leaf alone clocked R 1.3 ns ahead of its address registers, which sit behind clock gates (run 13).
set ::clock_tree_built 1
read_checked_sdc constraints/flow.sdc
estimate_parasitics -placement

proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [set input [$driver findITerm A]] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Latest arrival at a register's clock pin or a buffer's input, from a table read once, since pin names
# with brackets do not survive a search by name. Other pins are found by their plain names.
proc read_arrivals {} {
  array unset ::pin_arrival
  foreach pin [concat [get_pins */CLK] [get_pins */A]] {
    set ::pin_arrival([[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name]) \
      [get_property $pin arrival_max_rise]
  }
}

proc arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[info exists ::pin_arrival($name)]} { return $::pin_arrival($name) }
  return [get_property [get_pins $name] arrival_max_rise]
}
read_arrivals

# Registers that drive a net, through buffers and inverters
proc driving_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      lappend found $clock
    } elseif {$depth > 0 && [set input [$inst findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
      lappend found {*}[driving_registers [$input getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers || ![string match *clkbuf* [[$driver getMaster] getName]]} continue
  lappend leaves [list $driver [clock_port $net] {*}[$driver getLocation] [arrival [$driver findITerm A]]]
}

set macro_buffers 0
set macro_buffer_delay 0.3                 ;# ns, a leaf buffer on a macro clock pin at ss
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s25_1]
set report [open $::env(FLOW_OUT)/cts_macro_clocks.rpt w]
foreach entry $macro_clocks {
  lassign $entry iterm old_net
  set macro [$iterm getInst]
  set port_index [string index [[$iterm getMTerm] getName] end]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Target: the mean arrival at the registers that drive this port's address and control pins
  set clocks {}
  foreach pin [$macro getITerms] {
    if {![regexp "^(addr|csb|web|wmask|din)$port_index" [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    lappend clocks {*}[driving_registers [$pin getNet] 3]
  }
  # A port that is tied off takes the other port's registers
  if {![llength $clocks]} {
    foreach pin [$macro getITerms] {
      if {![regexp "^(addr|csb|web|wmask|din)[expr {1 - $port_index}]" [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
      lappend clocks {*}[driving_registers [$pin getNet] 3]
    }
  }
  if {![llength $clocks]} { error "cts: no register drives [$macro getName]" }
  set target 0.0
  foreach clock [lsort -unique $clocks] { set target [expr {$target + [arrival $clock]}] }
  set target [expr {$target / [llength [lsort -unique $clocks]]}]

  # The leaf whose input arrives one buffer delay ahead of the target, nearby leaves preferred at 1 ns
  # a millimetre
  set port [[lindex [$old_net getBTerms] 0] getName]
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_port leaf_x leaf_y leaf_arrival
    if {$leaf_port ne $port || $leaf_arrival > $target} continue
    set cost [expr {abs($target - $macro_buffer_delay - $leaf_arrival) + (abs($leaf_x - $x) + abs($leaf_y - $y)) / 1e6}]
    if {$best eq "" || $cost < $best_cost} {
      set best $driver
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "cts: no register leaf of $port arrives before [$macro getName] port $port_index needs it" }
  set name clkbuf_macro_$macro_buffers\_$port
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  incr macro_buffers

  # Delay cells ahead of the buffer while the pin is early by more than half a delay cell
  set delays 0
  estimate_parasitics -placement
  while {$delays < 8} {
    set early [expr {$target - [arrival $iterm]}]
    if {$early < 0.15} break
    set delay [odb::dbInst_create $block $delay_master ${name}_delay$delays]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set input [[$buffer findITerm A] getNet]
    set delayed [odb::dbNet_create $block ${name}_delayed$delays]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $input
    [$delay findITerm X] connect $delayed
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $delayed
    incr delays
    estimate_parasitics -placement
  }
  set line [format "%s/%s target %.3f ns arrival %.3f ns leaf %s delay cells %d" [$macro getName] \
    [[$iterm getMTerm] getName] $target [arrival $iterm] [$best getName] $delays]
  puts "cts: $line"
  puts $report $line
}
close $report
global_connect

# The tree's buffers are legalized before timing, and the port budgets are read again against the tree
# Tree and hold buffers crowd the densest spots at the south end of strip D, where the legalizer's
# default search of 500 sites and 100 rows found no room (run 12)
set legalize_reach {1500 300}
detailed_placement -max_displacement $legalize_reach
set ::clock_tree_built 1
read_checked_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew > $::env(FLOW_OUT)/cts_skew.rpt
report_clock_latency > $::env(FLOW_OUT)/cts_latency.rpt
set report [open $::env(FLOW_OUT)/cts_timing_before_repair.rpt w]
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
report_failing_groups $::env(FLOW_OUT)/cts_failing_groups_before_repair.rpt

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legalize_reach
check_placement -verbose

estimate_parasitics -placement
set report [open $::env(FLOW_OUT)/cts_timing.rpt w]
report_clock_slack slow max $report
report_clock_slack fast min $report
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/cts_setup_path.rpt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 > $::env(FLOW_OUT)/cts_hold_path.rpt
report_failing_groups $::env(FLOW_OUT)/cts_failing_groups.rpt
check_constrained

# Cells added by repair and the tree get their supply pins here
global_connect
write_stage cts
