# Spots of the floorplan that units go to, as points in database units
proc floorplan_spots {} {
  global macro_rows corridor_x0 core_x0 core_x1 core_y0 core_y1 macro_gap
  set block [ord::get_db_block]
  set boxes {}
  dict for {row names} $macro_rows {
    foreach name $names { dict set boxes $name [[$block findInst $name] getBBox] }
  }
  set north [[dict get $boxes [lindex [dict get $macro_rows north] 0]] yMin]
  set middle_box [dict get $boxes [lindex [dict get $macro_rows middle] 0]]
  set south [[dict get $boxes [lindex [dict get $macro_rows south] 0]] yMax]
  set north_street [expr {($north + [$middle_box yMax]) / 2}]
  set south_street [expr {($south + [$middle_box yMin]) / 2}]
  set middle [expr {([$middle_box yMin] + [$middle_box yMax]) / 2}]

  set spots {}
  dict for {name box} $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set spots "north_street $name" [list $x $north_street]
    dict set spots "south_street $name" [list $x $south_street]
  }
  # A street spot named after several macros lies at the mean of their centres
  foreach {pattern spot} $::region_units {
    if {[llength $spot] < 3} continue
    set x 0
    foreach name [lrange $spot 1 end] {
      set box [dict get $boxes $name]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set x [expr {$x / ([llength $spot] - 1)}]
    dict set spots $spot [list $x [expr {[lindex $spot 0] eq "north_street" ? $north_street : $south_street}]]
  }
  # The opening is the widest part of the middle row that its macros leave free, the corridor aside
  set edges [list [dbu $core_x0]]
  foreach name [dict get $macro_rows middle] {
    set box [dict get $boxes $name]
    lappend edges [$box xMin] [$box xMax]
  }
  lappend edges [dbu $corridor_x0]
  set widest 0
  foreach {x0 x1} $edges {
    if {$x1 - $x0 > $widest} {
      set widest [expr {$x1 - $x0}]
      dict set spots opening [list [expr {($x0 + $x1) / 2}] $middle]
    }
  }
  dict set spots corridor [list [dbu [expr {($corridor_x0 + $core_x1) / 2}]] $middle]
  set outer_east 0
  foreach row {north south} {
    set outer_east [expr {max($outer_east, [[dict get $boxes [lindex [dict get $macro_rows $row] end]] xMax])}]
  }
  dict set spots east [list [expr {($outer_east + [dbu $corridor_x0]) / 2}] $middle]
  return $spots
}

# Spot of each standard cell, from the patterns for its unit's registers and then from its nets.
# Macro pins and ports are fixed points. Cells are visited in the block's order, never in a Tcl
# array's, so that a run repeats exactly.
proc assign_regions {block spots units} {
  global region_net_limit
  global region_spots net_cells net_fixed cell_nets cell_spot
  array unset net_cells
  array unset net_fixed
  array unset cell_nets
  array unset cell_spot
  set region_spots $spots

  # SEEDS
  set cells {}
  set seeds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend cells $inst
    set name [$inst getName]
    if {[string match _* $name]} continue
    foreach {pattern spot} $units {
      if {[string match $pattern $name]} {
        if {![dict exists $spots $spot]} { error "regions: no spot named $spot" }
        set cell_spot($inst) $spot
        dict set seeds $inst 1
        break
      }
    }
  }

  # NETS
  # Nets wider than the limit (clocks, resets, test controls) say nothing about where a cell belongs
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set members {}
    set fixed {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[[$inst getMaster] getType] eq "CORE"} {
        lappend members $inst
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $members] + [llength $fixed] < 2 || [llength $members] > $region_net_limit} continue
    set net_cells($net) $members
    set net_fixed($net) $fixed
    foreach inst $members { lappend cell_nets($inst) $net }
  }

  # PROPAGATION
  # A fixed point votes for the spot nearest to it
  while {1} {
    set found {}
    foreach inst $cells {
      if {[info exists cell_spot($inst)] || ![info exists cell_nets($inst)]} continue
      set votes {}
      foreach net $cell_nets($inst) {
        foreach other $net_cells($net) {
          if {[info exists cell_spot($other)]} { dict incr votes $cell_spot($other) }
        }
        foreach point $net_fixed($net) { dict incr votes [nearest_spot $point] }
      }
      if {![dict size $votes]} continue
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    if {![llength $found]} break
    array set cell_spot $found
  }
  foreach inst $cells {
    if {![info exists cell_spot($inst)]} { set cell_spot($inst) opening }
  }

  # REFINEMENT
  for {set pass 0} {$pass < 10} {incr pass} {
    set moves 0
    foreach inst $cells {
      if {[dict exists $seeds $inst] || ![info exists cell_nets($inst)]} continue
      set current $cell_spot($inst)
      set candidates {}
      foreach net $cell_nets($inst) {
        foreach other $net_cells($net) { lappend candidates $cell_spot($other) }
        foreach point $net_fixed($net) { lappend candidates [nearest_spot $point] }
      }
      set best $current
      set best_cost [cell_cost $inst]
      foreach spot [lsort -unique $candidates] {
        set cell_spot($inst) $spot
        set cost [cell_cost $inst]
        if {$cost < $best_cost} {
          set best $spot
          set best_cost $cost
        }
      }
      set cell_spot($inst) $best
      if {$best ne $current} { incr moves }
    }
    puts "regions: refinement pass $pass moved $moves cells"
    if {!$moves} break
  }

  set areas {}
  foreach inst $cells {
    odb::dbStringProperty_create $inst region $cell_spot($inst)
    set master [$inst getMaster]
    dict set areas $cell_spot($inst) [expr {([dict exists $areas $cell_spot($inst)] ? [dict get $areas $cell_spot($inst)] : 0.0) +
      [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  dict for {spot area} $areas { puts [format "regions: %-34s %8.0f um2" $spot $area] }
}

proc nearest_spot {point} {
  lassign $point x y
  set best ""
  dict for {spot location} $::region_spots {
    lassign $location spot_x spot_y
    set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spot
      set best_distance $distance
    }
  }
  return $best
}

proc net_box {net} {
  set points $::net_fixed($net)
  foreach inst $::net_cells($net) { lappend points [dict get $::region_spots $::cell_spot($inst)] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc cell_cost {inst} {
  set cost 0
  foreach net $::cell_nets($inst) {
    lassign [net_box $net] x0 y0 x1 y1
    incr cost [expr {$x1 - $x0 + $y1 - $y0}]
  }
  return $cost
}

# Share of a layer's tracks that the supply straps or rails take
proc strap_share {width spacing period pitch} {
  return [expr {ceil(($width + 2 * $spacing) / $pitch) / ($period / $pitch)}]
}

# Nets across each macro row and each of nine vertical cuts, against the tracks there. Rows are crossed
# on met2 and met4 where no macro stands, vertical cuts on met1 and met3 where no macro stands and on
# met5 everywhere.
proc count_crossings {block} {
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  set met1_free [expr {1.0 - [strap_share $::rail_width 0.14 2.72 0.34]}]
  set met4_free [expr {1.0 - [strap_share $::strap4_width 0.3 [expr {$::strap4_pitch / 2}] 0.92]}]
  set met5_free [expr {1.0 - [strap_share $::strap5_width 1.6 [expr {$::strap5_pitch / 2}] 3.4]}]
  set lines {}

  set row_ys {}
  foreach box $boxes { lappend row_ys [expr {([$box yMin] + [$box yMax]) / 2}] }
  foreach y [lsort -unique -integer $row_ys] {
    set free [microns [expr {[$core xMax] - [$core xMin]}]]
    foreach box $boxes {
      if {[$box yMin] < $y && $y < [$box yMax]} { set free [expr {$free - [microns [expr {[$box xMax] - [$box xMin]}]]}] }
    }
    set tracks [expr {round($free / 0.46 + $met4_free * $free / 0.92)}]
    set nets [crossing_nets 1 $y]
    lassign [row_detours $boxes $core $y] detoured detour
    lappend lines [format "row y %.1f nets %d tracks %d free_um %.1f use_pct %.1f detoured %d detour_mm %.1f" \
      [microns $y] $nets $tracks $free [expr {100.0 * $nets / $tracks}] $detoured $detour]
  }

  set width [expr {[$core xMax] - [$core xMin]}]
  for {set k 1} {$k < 10} {incr k} {
    set x [expr {[$core xMin] + $k * $width / 10}]
    set free [microns [expr {[$core yMax] - [$core yMin]}]]
    set full $free
    foreach box $boxes {
      if {[$box xMin] < $x && $x < [$box xMax]} { set free [expr {$free - [microns [expr {[$box yMax] - [$box yMin]}]]}] }
    }
    set tracks [expr {round($met1_free * $free / 0.34 + $free / 0.68 + $met5_free * $full / 3.4)}]
    set nets [crossing_nets 0 $x]
    lappend lines [format "cut x %.1f nets %d tracks %d free_um %.1f use_pct %.1f" [microns $x] $nets $tracks $free \
      [expr {100.0 * $nets / $tracks}]]
  }
  foreach line $lines { puts "crossings: $line" }
  return $lines
}

proc crossing_nets {horizontal position} {
  set count 0
  foreach net [array names ::net_cells] {
    lassign [net_box $net] x0 y0 x1 y1
    if {$horizontal} {
      if {$y0 < $position && $position < $y1} { incr count }
    } elseif {$x0 < $position && $position < $x1} {
      incr count
    }
  }
  return $count
}

# Nets between each pair of spots, a fixed point counting at the spot nearest to it; the heaviest pairs
proc spot_links {count} {
  set links {}
  foreach net [lsort [array names ::net_cells]] {
    set spots {}
    foreach inst $::net_cells($net) { lappend spots $::cell_spot($inst) }
    foreach point $::net_fixed($net) { lappend spots [nearest_spot $point] }
    set spots [lsort -unique $spots]
    foreach a $spots {
      foreach b $spots {
        if {[string compare $a $b] < 0} { dict incr links [list $a $b] }
      }
    }
  }
  set rows {}
  dict for {pair nets} $links { lappend rows [list $nets {*}$pair] }
  set lines {}
  foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
    lappend lines [format "link %5d %s -- %s" {*}$row]
  }
  foreach line $lines { puts "crossings: $line" }
  return $lines
}

# Nets across a row whose span holds no free stretch of it, and the wire their way round adds (mm)
proc row_detours {boxes core y} {
  set blocked {}
  foreach box $boxes {
    if {[$box yMin] < $y && $y < [$box yMax]} { lappend blocked [list [$box xMin] [$box xMax]] }
  }
  set free {}
  set x [$core xMin]
  foreach span [lsort -integer -index 0 $blocked] {
    if {[lindex $span 0] > $x} { lappend free [list $x [lindex $span 0]] }
    set x [lindex $span 1]
  }
  if {[$core xMax] > $x} { lappend free [list $x [$core xMax]] }
  set detoured 0
  set detour 0.0
  foreach net [array names ::net_cells] {
    lassign [net_box $net] x0 y0 x1 y1
    if {!($y0 < $y && $y < $y1)} continue
    set best ""
    foreach span $free {
      lassign $span free_x0 free_x1
      set distance [expr {max(0, $free_x0 - $x1, $x0 - $free_x1)}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
    if {$best > 0} {
      incr detoured
      set detour [expr {$detour + 2.0 * [microns $best] / 1000.0}]
    }
  }
  return [list $detoured $detour]
}
