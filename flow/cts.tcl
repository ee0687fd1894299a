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

# Each macro clock pin gets a buffer of its own, driven from the same net as the nearest register leaf
# buffer of its clock, so that the macro sees leaf latency without loading a register leaf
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
  lappend leaves [list $driver [clock_port $net] {*}[$driver getLocation]]
}

set macro_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm old_net
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  set port [[lindex [$old_net getBTerms] 0] getName]
  foreach leaf $leaves {
    lassign $leaf driver leaf_port leaf_x leaf_y
    if {$leaf_port ne $port} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no register leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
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
  puts [format "cts: %s/%s by %s, beside leaf %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $name [$best getName]]
}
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
