# PORT REGISTER CLOCKS
# Sign-off times each data port against a register clocked at the mean arrival of its clock, and holds the
# port registers' arrivals within port_skew of that mean. The tree stage builds the clock gates' tree and
# the ungated registers' tree (root clkbuf_regs_0_<clock>) to one latency at the gates' clock pins, so the
# ungated registers, among them every port register, are clocked ahead of the gated ones by about the
# latency of a gated subtree. On run 27's routes at ss, clk_core's 135 port registers lay 0.07 to 0.92 ns
# before the mean (fe_w2_write_data[9] at 4.589 ns against 5.513 ns), and ref_valid reached ref_ready's D
# pin 2.125 ns late with the capture clock 1.14 ns before the input delay's reference.
#
# port_clock_delay puts clock buffers in front of the root of the tree that clocks the port registers, one
# at a time, each time the master of the list that leaves the port registers' largest distance from the
# mean arrival smallest, until no master lessens it. Arrivals are the timer's at the slow corner, on the
# parasitics that the caller loaded; the new nets are short and carry no wire parasitics until they are
# routed. Returns the new buffers.

set port_clock_masters {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}

# Clock pins of the registers of a clock, and of those among them that a port reaches or that reach one,
# as sign-off counts them in the func mode: every port but scan_en and test_mode, which that mode holds by
# case analysis, and the resets, which a set_max_delay bounds without the clock latency. The scan chains'
# ports count: on run 29's detailed routes the 16 scan_in_core and 16 scan_out_core ports add 32 registers
# to the 103 of the other ports, which is sign-off's 135, and they lay up to 1.106 ns before the mean.
proc port_clock_pins {clock} {
  set all {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
    dict set all $inst $pin
  }
  set held {^(scan_en|test_mode|rst_\w+)$}
  set data_inputs [lmap port [all_inputs -no_clocks] {expr {[regexp $held [get_full_name $port]] ? [continue] : $port}}]
  set data_outputs [lmap port [all_outputs] {expr {[regexp $held [get_full_name $port]] ? [continue] : $port}}]
  set ports {}
  foreach {side options} [list endpoint [list -from $data_inputs] startpoint [list -to $data_outputs]] {
    foreach path [find_timing_paths {*}$options -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path $side]
      if {[get_property $pin is_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} { error "port_clocks: no database pin for [get_full_name $pin]" }
      set inst [$iterm getInst]
      if {[dict exists $all $inst]} { dict set ports $inst [dict get $all $inst] }
    }
  }
  return [list [dict values $all] [dict values $ports]]
}

proc port_clock_arrival {pin} { get_property $pin arrival_max_rise }

# Largest distance of the port registers' clock arrivals from the mean arrival of all registers, and the
# earliest and latest of them against that mean
proc port_clock_spread {all ports} {
  set sum 0.0
  foreach pin $all { set sum [expr {$sum + [port_clock_arrival $pin]}] }
  set mean [expr {$sum / [llength $all]}]
  set offsets [lsort -real [lmap pin $ports {expr {[port_clock_arrival $pin] - $mean}}]]
  set early [lindex $offsets 0]
  set late [lindex $offsets end]
  return [list [expr {max(abs($early), abs($late))}] $early $late $mean]
}

# The clock buffers above a register's clock pin, from the one nearest to the clock port down
proc port_clock_chain {pin} {
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} break
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Whether the clock tree below a buffer reaches a clock gate
proc port_clock_gated {inst} {
  if {[dict exists $::port_clock_gated_memo $inst]} { return [dict get $::port_clock_gated_memo $inst] }
  set gated 0
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {dlclkp} $master] || ([regexp {__clkbuf_} $master] && [port_clock_gated [$iterm getInst]])} {
        set gated 1
        break
      }
    }
  }
  dict set ::port_clock_gated_memo $inst $gated
  return $gated
}

# The root of the port registers' own tree: of the clock buffers above port registers whose tree reaches
# no clock gate, the one above the most port registers, and of those the nearest to the clock port. The
# tree stage clocks the ungated registers, most port registers among them, from a tree of their own
# beside the gates' tree; the scan chains' end registers lie in gated subtrees.
proc port_clock_tree_root {ports} {
  set ::port_clock_gated_memo {}
  set below {}
  set depth {}
  foreach pin $ports {
    set index 0
    foreach inst [port_clock_chain $pin] {
      dict incr below $inst
      dict set depth $inst $index
      incr index
    }
  }
  set root ""
  dict for {inst count} $below {
    if {[port_clock_gated $inst]} continue
    if {$root eq "" || $count > [dict get $below $root]
        || ($count == [dict get $below $root] && [dict get $depth $inst] < [dict get $depth $root])} { set root $inst }
  }
  if {$root eq ""} { error "port_clocks: no clock buffer above a port register clocks no gate" }
  return $root
}

proc port_clock_delay {clock prefix report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [port_clock_pins $clock] all ports
  if {![llength $ports]} { error "port_clocks: no port registers on $clock" }
  set root [port_clock_tree_root $ports]
  # The buffers move only the port registers below the root, and are chosen by those; the others are left
  # to port_register_offsets
  set below [lmap pin $ports {expr {[lsearch -exact [port_clock_chain $pin] $root] >= 0 ? $pin : [continue]}}]
  lassign [port_clock_spread $all $ports] spread_all early_all late_all mean
  lassign [port_clock_spread $all $below] spread early late mean
  puts $report [format "%s: %d registers, %d port registers %.3f to %+.3f ns from the mean %.3f ns; %d of them below %s, %.3f to %+.3f ns, largest %.3f ns" \
    $clock [llength $all] [llength $ports] $early_all $late_all $mean [llength $below] [$root getName] $early $late $spread]
  set added {}
  while {[llength $added] < 12} {
    set best ""
    foreach master $::port_clock_masters {
      set index [llength $added]
      set name ${prefix}_${clock}_$index
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set input [[$root findITerm A] getNet]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $net
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[$root getLocation]
      $buffer setPlacementStatus PLACED
      set trial [port_clock_spread $all $below]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if {[lindex $trial 0] < $spread - 0.005 && ($best eq "" || [lindex $trial 0] < [lindex $best 1 0])} {
        set best [list $master $trial]
      }
    }
    if {$best eq ""} break
    lassign $best master trial
    set name ${prefix}_${clock}_[llength $added]
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set input [[$root findITerm A] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lassign $trial spread early late mean
    puts $report [format "  %s (%s) in front of %s: port registers below it %.3f to %+.3f ns from the mean %.3f ns, largest %.3f ns" \
      $name $master [$root getName] $early $late $mean $spread]
  }
  puts $report "$clock: [llength $added] clock buffers in front of [$root getName]"
  return $added
}

# A port register that the tree step leaves more than offset_limit before the mean arrival gets clock cells
# of its own in front of its clock pin, one at a time, each the master of offset_masters that brings it
# nearest to the mean, while it stays within offset_limit after the mean, the paths that it launches keep
# their setup slack or at least none, and its data pins keep their hold slack or at least none at every
# corner. These are the registers outside the port registers' own tree, the scan chains' ends among them.
# Returns the new cells.
set offset_masters {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
proc port_data_pins {clock_pin} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
    if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq [get_full_name $clock_pin]} continue
    lappend pins $pin
  }
  return $pins
}
proc worst_slack {options} {
  set worst 1e9
  foreach path [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc port_register_hold {clock_pin} {
  set hold 1e9
  set pins [port_data_pins $clock_pin]
  if {![llength $pins]} { return $hold }
  foreach corner {slow typ fast} {
    set hold [expr {min($hold, [worst_slack [list -path_delay min -corner $corner -to $pins]])}]
  }
  return $hold
}
proc port_register_offsets {clock prefix offset_limit report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [port_clock_pins $clock] all ports
  lassign [port_clock_spread $all $ports] - - - mean
  set added {}
  set early {}
  foreach pin $ports {
    set offset [expr {[port_clock_arrival $pin] - $mean}]
    if {$offset < -$offset_limit} { lappend early [list $pin $offset] }
  }
  puts $report [format "%s: %d port registers more than %.2f ns before the mean %.3f ns" $clock [llength $early] $offset_limit $mean]
  foreach record [lsort -real -index 1 $early] {
    lassign $record clock_pin offset
    set clock_iterm [sta::sta_to_db_pin $clock_pin]
    set inst [$clock_iterm getInst]
    set launch0 [worst_slack [list -path_delay max -corner slow -from $clock_pin]]
    set hold0 [port_register_hold $clock_pin]
    set launch_floor [expr {min(0.0, $launch0)}]
    set hold_floor [expr {min(0.0, $hold0)}]
    set start $offset
    set count 0
    while {$count < 6 && $offset < -$offset_limit} {
      set best ""
      foreach master $::offset_masters {
        set name ${prefix}_[$inst getId]_$count
        set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set leaf [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $net
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set trial [expr {[port_clock_arrival $clock_pin] - $mean}]
        set launch [worst_slack [list -path_delay max -corner slow -from $clock_pin]]
        set hold [port_register_hold $clock_pin]
        $clock_iterm disconnect
        $clock_iterm connect $leaf
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        if {$trial > $offset_limit || $trial <= $offset + 0.005 || $launch < $launch_floor || $hold < $hold_floor} continue
        if {$best eq "" || abs($trial) < abs([lindex $best 1])} { set best [list $master $trial $launch $hold] }
      }
      if {$best eq ""} break
      lassign $best master offset launch hold
      set name ${prefix}_[$inst getId]_$count
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set leaf [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect $net
      [$buffer findITerm A] connect $leaf
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      incr count
    }
    puts $report [format "  %s: %+.3f to %+.3f ns from the mean with %d clock cells; paths from it %.3f to %.3f ns, hold at its inputs %.3f to %.3f ns" \
      [$inst getName] $start $offset $count $launch0 [worst_slack [list -path_delay max -corner slow -from $clock_pin]] \
      $hold0 [port_register_hold $clock_pin]]
  }
  puts $report "$clock: [llength $added] clock cells in front of port registers outside the limit"
  return $added
}

# A port register that captures a failing setup path and is still clocked ahead of the mean gets clock
# buffers of its own in front of its clock pin, one at a time, each the master of the list that gains
# most setup at its endpoint, while its arrival stays within offset_limit of the mean, the paths that it
# launches keep more setup slack than the endpoint has, and its D pin keeps hold slack at every corner.
# On run 27's routes ref_ready's D pin missed setup by 2.125 ns with the register 0.87 ns before the mean,
# and the paths from it had 2.9 ns of setup slack. Returns the new buffers.
proc port_register_skew {clock prefix offset_limit report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [port_clock_pins $clock] all ports
  set port_insts {}
  foreach pin $ports { dict set port_insts [[sta::sta_to_db_pin $pin] getInst] $pin }
  lassign [port_clock_spread $all $ports] - - - mean
  set added {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[dict exists $port_insts $inst]} { dict set failing $inst [list $end [get_property $path slack]] }
  }
  if {![info exists failing]} {
    puts $report "$clock: no port register captures a failing setup path"
    return {}
  }
  dict for {inst record} $failing {
    lassign $record end slack
    set clock_pin [dict get $port_insts $inst]
    set clock_iterm [sta::sta_to_db_pin $clock_pin]
    set count 0
    while {$count < 4} {
      set best ""
      foreach master $::port_clock_masters {
        set name ${prefix}_[$inst getId]_$count
        set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set leaf [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $net
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set offset [expr {[port_clock_arrival $clock_pin] - $mean}]
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0] slack]
        set launch [get_property [lindex [find_timing_paths -path_delay max -corner slow -from $clock_pin] 0] slack]
        set hold 1e9
        foreach corner {slow typ fast} {
          set hold_path [lindex [find_timing_paths -path_delay min -corner $corner -to $end] 0]
          if {$hold_path ne ""} { set hold [expr {min($hold, [get_property $hold_path slack])}] }
        }
        $clock_iterm disconnect
        $clock_iterm connect $leaf
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        if {abs($offset) > $offset_limit || $launch < $setup || $hold < 0 || $setup <= $slack + 0.005} continue
        if {$best eq "" || $setup > [lindex $best 1]} { set best [list $master $setup $offset $launch $hold] }
      }
      if {$best eq ""} break
      lassign $best master setup offset launch hold
      set name ${prefix}_[$inst getId]_$count
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set leaf [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect $net
      [$buffer findITerm A] connect $leaf
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      puts $report [format "  %s (%s) in front of %s/CLK: setup at its D pin %.3f to %.3f ns, %+.3f ns from the mean, paths from it %.3f ns, hold %.3f ns" \
        $name $master [$inst getName] $slack $setup $offset $launch $hold]
      set slack $setup
      incr count
    }
  }
  puts $report "$clock: [llength $added] clock buffers in front of port registers that capture failing setup paths"
  return $added
}
