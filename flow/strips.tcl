set strip_names {A B C D E}

# Strip beside a macro pin, from the pin's side of the macro; columns maps each macro to its column
proc macro_pin_strip {iterm columns} {
  set box [[$iterm getInst] getBBox]
  set column [dict get $columns [[$iterm getInst] getName]]
  set pin [$iterm getBBox]
  if {[$pin xMin] + [$pin xMax] < [$box xMin] + [$box xMax]} { return $column }
  return [expr {$column + 1}]
}

# Strip of each standard cell, kept on the instance as the property "strip". Cells are visited in the
# block's order, never in a Tcl array's, so that a run repeats exactly.
proc assign_strips {block columns} {
  global strip_units strip_names strip_net_limit
  global net_cells net_fixed cell_nets
  upvar #0 strip_label label
  array unset label
  array unset net_cells
  array unset net_fixed
  array unset cell_nets
  set seeds {}

  # Ports on the west edge meet strip A, all others strip E
  set west_ports {}
  foreach pattern [dict get $::pin_sides west] {
    foreach bterm [ports_matching $pattern] { dict set west_ports [$bterm getName] 1 }
  }

  # SEEDS
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend cells $inst
    set name [$inst getName]
    if {[string match _* $name]} continue
    foreach {pattern strip} $strip_units {
      if {[string match $pattern $name]} {
        set label($inst) [lsearch $strip_names $strip]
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
        lappend fixed [macro_pin_strip $iterm $columns]
      } elseif {[[$inst getMaster] getType] eq "CORE"} {
        lappend members $inst
      }
    }
    foreach bterm [$net getBTerms] {
      lappend fixed [expr {[dict exists $west_ports [$bterm getName]] ? 0 : 4}]
    }
    if {[llength $members] + [llength $fixed] < 2 || [llength $members] > $strip_net_limit} continue
    set net_cells($net) $members
    set net_fixed($net) $fixed
    foreach inst $members { lappend cell_nets($inst) $net }
  }

  # PROPAGATION
  while {1} {
    set found {}
    foreach inst $cells {
      if {[info exists label($inst)] || ![info exists cell_nets($inst)]} continue
      set votes {}
      foreach net $cell_nets($inst) {
        foreach other $net_cells($net) {
          if {[info exists label($other)]} { dict incr votes $label($other) }
        }
        foreach strip $net_fixed($net) { dict incr votes $strip }
      }
      if {![dict size $votes]} continue
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    if {![llength $found]} break
    array set label $found
  }
  foreach inst $cells {
    if {![info exists label($inst)]} { set label($inst) [lsearch $strip_names C] }
  }

  # REFINEMENT
  for {set pass 0} {$pass < 10} {incr pass} {
    set moves 0
    foreach inst $cells {
      if {[dict exists $seeds $inst] || ![info exists cell_nets($inst)]} continue
      set current $label($inst)
      set candidates {}
      foreach net $cell_nets($inst) {
        foreach other $net_cells($net) { lappend candidates $label($other) }
        lappend candidates {*}$net_fixed($net)
      }
      set best $current
      set best_cost [cell_cost $inst]
      foreach strip [lsort -unique -integer $candidates] {
        set label($inst) $strip
        set cost [cell_cost $inst]
        if {$cost < $best_cost} {
          set best $strip
          set best_cost $cost
        }
      }
      set label($inst) $best
      if {$best != $current} { incr moves }
    }
    if {!$moves} break
  }

  foreach inst $cells {
    odb::dbStringProperty_create $inst strip [lindex $strip_names $label($inst)]
  }
  return [column_crossings]
}

# Columns crossed by the nets of one cell
proc cell_cost {inst} {
  set cost 0
  foreach net $::cell_nets($inst) {
    lassign [net_span $net] low high
    incr cost [expr {$high - $low}]
  }
  return $cost
}

proc net_span {net} {
  set strips $::net_fixed($net)
  foreach inst $::net_cells($net) { lappend strips $::strip_label($inst) }
  return [list [tcl::mathfunc::min {*}$strips] [tcl::mathfunc::max {*}$strips]]
}

# Nets that cross each column, counted from the strips alone
proc column_crossings {} {
  set counts {0 0 0 0}
  foreach net [array names ::net_cells] {
    lassign [net_span $net] low high
    for {set column $low} {$column < $high} {incr column} { lset counts $column [expr {[lindex $counts $column] + 1}] }
  }
  return $counts
}

# Cell area of each strip in um2
proc strip_areas {block} {
  set areas {}
  foreach strip $::strip_names { dict set areas $strip 0.0 }
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst strip]
    if {$property eq "NULL"} continue
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set areas [$property getValue] [expr {[dict get $areas [$property getValue]] + $area}]
  }
  return $areas
}
