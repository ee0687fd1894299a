source [file join [file dirname [info script]] common.tcl]

load_stage pdn
read_corners
read_checked_sdc constraints/flow.sdc
set_wire_parasitics
set block [ord::get_db_block]
set die [$block getDieArea]

# Clock root, gating cell and inversion of a clock pin, traced back through gates and buffers
proc clock_domain {iterm} {
  set gate ""
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gate $inverted] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { error "scan: clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      if {$gate eq ""} { set gate [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master -> clock kind]} {
      if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock of [[$iterm getInst] getName] passes through $master"
    }
  }
}

# PASS-THROUGH STAGES
# Each stage flop sits in a band next to the edge of the port that it serves, so the long wire between
# the two stages is a whole cycle and the port paths stay short
proc port_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  return east
}

proc stage_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set name [[$iterm getMTerm] getName]
    if {$name ni {D Q}} continue
    foreach bterm [$net getBTerms] { return $bterm }
  }
  return ""
}

# The pass-through is the whole of clk_dec
proc on_clock {inst root} {
  set clock [$inst findITerm CLK]
  return [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && [lindex [clock_domain $clock] 0] eq $root}]
}

set bands {north {} south {}}
set stage_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![on_clock $inst clk_dec]} continue
  set bterm [stage_port $inst]
  if {$bterm eq ""} continue
  set side [port_side $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  dict lappend bands $side [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  lappend stage_cells $inst
}
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || ![on_clock $inst clk_dec]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set votes {north 0 south 0}
  set x 0
  foreach side {north south} {
    foreach entry [dict get $bands $side] {
      lassign $entry pin_x flop
      if {[[$flop findITerm CLK] getNet] eq $gclk} {
        dict incr votes $side
        set x $pin_x
      }
    }
  }
  set side [expr {[dict get $votes north] >= [dict get $votes south] ? "north" : "south"}]
  dict lappend bands $side [list $x $inst]
  lappend stage_cells $inst
}

set corridor_start [corridor_x0]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $corridor_start} { lappend rows [list [$box yMin] $row] }
}
set rows [lsort -integer -index 0 $rows]

proc occupied {row_box} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] &&
        [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

proc pack_band {cells rows} {
  set cells [lsort -integer -index 0 $cells]
  set index 0
  foreach entry $rows {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (max(0, $::corridor_start - [$box xMin]) + $site - 1) / $site * $site}]
    foreach span [concat [occupied $box] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span busy_x0 busy_x1
      while {$index < [llength $cells]} {
        set inst [lindex $cells $index 1]
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $busy_x0} break
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        incr index
      }
      set x [expr {max($x, $busy_x1)}]
      set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    }
    if {$index == [llength $cells]} return
  }
  error "place: no room for the pass-through stages"
}

pack_band [dict get $bands north] [lreverse $rows]
pack_band [dict get $bands south] $rows
puts "place: [llength [dict get $bands north]] pass-through cells by the north edge, [llength [dict get $bands south]] by the south edge"

# GLOBAL PLACEMENT
# The street sections beside the middle row's macros carry the port pins of three macros rows and the
# streets' through traffic, and overflowed at the placer's even density (run 15). Partial blockages
# hold their cell density lower, so the rest goes to the opening, which had routing to spare.
set street_blockages {}
set core [$block getCoreArea]
set north_y0 ""
set south_y1 ""
foreach name [dict get $macro_rows north] {
  set y [[[$block findInst $name] getBBox] yMin]
  set north_y0 [expr {$north_y0 eq "" ? $y : min($north_y0, $y)}]
}
foreach name [dict get $macro_rows south] {
  set y [[[$block findInst $name] getBBox] yMax]
  set south_y1 [expr {$south_y1 eq "" ? $y : max($south_y1, $y)}]
}
set halo [dbu $macro_halo]
foreach name [dict get $macro_rows middle] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - [dbu $macro_gap])}]
  set x1 [expr {min([corridor_x0], [$box xMax] + [dbu $macro_gap])}]
  foreach {y0 y1} [list [expr {[$box yMax] + $halo}] [expr {$north_y0 - $halo}] \
                        [expr {$south_y1 + $halo}] [expr {[$box yMin] - $halo}]] {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $street_density
    lappend street_blockages $blockage
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding
foreach blockage $street_blockages { odb::dbBlockage_destroy $blockage }

foreach inst $stage_cells { $inst setPlacementStatus PLACED }

# SCAN CHAINS
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(sdf|sedf)} $master]} continue
  lassign [clock_domain [$inst findITerm CLK]] root gate inverted
  set location [$inst getLocation]
  dict lappend flops $root [list $inst "$gate/$inverted" {*}$location]
}

# Synchronizer stages stay together, so that a first stage feeds only the next stage
proc next_stage {inst} {
  set prefix [join [lrange [split [$inst getName] .] 0 end-1] .]
  if {![string match *reset_sync* $prefix]} { return "" }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match $prefix.* [$other getName]]} { return $other }
  }
  return ""
}

# Chains follow the placement. From the core's south-west corner, the next clock domain is the one with
# the flop nearest to the chain's end, and inside a domain each next flop is the nearest one left. Domains
# change only between whole domains, so that each change costs one lockup latch. The serpentine over bands
# of the die, run 13's order, added 0.28 m of wire at 37 um a hop, mostly within domains spread over
# the die.
proc order_chain {entries} {
  set domains {}
  foreach entry $entries { dict lappend domains [lindex $entry 1] $entry }
  set die [[ord::get_db_block] getCoreArea]
  set px [$die xMin]
  set py [$die yMin]
  set ordered {}
  while {[dict size $domains]} {
    # Domain whose nearest flop is closest to the chain's end
    set best_domain ""
    set best_distance ""
    dict for {domain members} $domains {
      foreach entry $members {
        set distance [expr {abs([lindex $entry 2] - $px) + abs([lindex $entry 3] - $py)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best_domain $domain
        }
      }
    }
    set left [dict get $domains $best_domain]
    dict unset domains $best_domain
    # Nearest flop next, inside the domain
    while {[llength $left]} {
      set best_index 0
      set best_distance ""
      set index 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 2] - $px) + abs([lindex $entry 3] - $py)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best_index $index
        }
        incr index
      }
      set entry [lindex $left $best_index]
      set left [lreplace $left $best_index $best_index]
      lappend ordered $entry
      set px [lindex $entry 2]
      set py [lindex $entry 3]
    }
  }
  set result {}
  set followers {}
  foreach entry $ordered {
    set follower [next_stage [lindex $entry 0]]
    if {$follower ne ""} { dict set followers $follower [lindex $entry 0] }
  }
  foreach entry $ordered {
    set inst [lindex $entry 0]
    if {[dict exists $followers $inst]} continue
    lappend result $entry
    set follower [next_stage $inst]
    while {$follower ne ""} {
      foreach other $ordered { if {[lindex $other 0] eq $follower} { lappend result $other } }
      set follower [next_stage $follower]
    }
  }
  return $result
}

set lockup [[ord::get_db] findMaster $lockup_master]
set lockups 0
set report [open $::env(FLOW_OUT)/scan_chains.txt w]
foreach {root chains in_pattern out_pattern} [list clk_core $scan_core_chains scan_in_core scan_out_core \
                                                   clk_dec $scan_dec_chains scan_in_dec scan_out_dec] {
  set entries [order_chain [dict get $flops $root]]
  set total [llength $entries]
  if {$chains == 1} {
    set ins [list [$block findBTerm $in_pattern]]
    set outs [list [$block findBTerm $out_pattern]]
  } else {
    set ins [ports_matching $in_pattern\[*\]]
    set outs [ports_matching $out_pattern\[*\]]
  }
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    # A chain never ends on a synchronizer first stage
    while {$end < $total && [next_stage [lindex $entries [expr {$end - 1}] 0]] ne ""} { incr end }
    set members [lrange $entries $start [expr {$end - 1}]]
    set start $end
    set net [[lindex $ins $chain] getNet]
    set previous ""
    puts $report "chain [[lindex $ins $chain] getName] [[lindex $outs $chain] getName] [llength $members]"
    foreach entry $members {
      lassign $entry inst domain
      if {$previous ne "" && [lindex $previous 1] ne $domain} {
        set source [lindex $previous 0]
        set name scan_lockup_$lockups
        set latch [odb::dbInst_create $block $lockup $name]
        $latch setLocation {*}[$source getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
        set net [odb::dbNet_create $block ${name}_out]
        [$latch findITerm Q] connect $net
        puts $report "  $name"
        incr lockups
      }
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
      puts $report "  [$inst getName]"
      set previous $entry
    }
    set out [lindex $outs $chain]
    set tie [$out getNet]
    $out disconnect
    # A chain that ends on a register behind another port reaches its scan output through a buffer of its own
    if {[llength [$net getBTerms]]} {
      set name scan_out_buffer_$chain\_$root
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
      $buffer setLocation {*}[[lindex $previous 0] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $net
    }
    $out connect $net
    # The tie cell that held the scan output low goes once nothing else uses it
    if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
      set cell [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
      set used 0
      foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $cell }
    }
  }
  puts "place: $total scan flops on $root in $chains chains"
}
close $report
puts "place: $lockups lockup latches"

foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [$scd getNet] eq "NULL"} { error "scan: [$inst getName] is on no chain" }
}
check_constrained

write_stage place
