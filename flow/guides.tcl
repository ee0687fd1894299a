# ROUTE GUIDES HELD TO A NET'S PINS
# In the congested squares the incremental global router sends some rerouted nets far round: in run 22's
# ECO, u_bin_processor.u_power_update.previous[5] came back 1,505 um long for pins within 214 x 171 um
# (348 fF at ss, against 92 fF in the base), and on run 22's routes 1,246 nets had guides reaching more
# than 50 um beyond the box of their pins, 188 of them more than 200 um. hold_guides gives such a net, in
# place of its wire guides, the box of its pins widened by one global-routing cell on each layer that it
# may use, so that the detailed router keeps it within that box and settles its conflicts there. The
# guides on the pins' own cells stay as the global router made them. Returns 1 if the guides changed.
# The global router's guides of each held net are kept in held_guides, so that restore_guides can put
# them back.

proc guide_cell_size {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { error "guides: the block has no global-routing grid" }
  set xs [$grid getGridX]
  if {[llength $xs] < 2} { error "guides: the global-routing grid has fewer than two columns" }
  return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

proc net_pin_box {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  if {![llength $boxes]} { return {} }
  set x0 [lindex [lsort -integer [lmap b $boxes {$b xMin}]] 0]
  set y0 [lindex [lsort -integer [lmap b $boxes {$b yMin}]] 0]
  set x1 [lindex [lsort -integer -decreasing [lmap b $boxes {$b xMax}]] 0]
  set y1 [lindex [lsort -integer -decreasing [lmap b $boxes {$b yMax}]] 0]
  return [list $x0 $y0 $x1 $y1]
}

# How far, in database units, the net's guides reach beyond the box of its pins; -1 for a net without
# pins or guides
proc net_guide_reach {net} {
  set pins [net_pin_box $net]
  set guides [$net getGuides]
  if {![llength $pins] || ![llength $guides]} { return -1 }
  lassign $pins x0 y0 x1 y1
  set reach 0
  foreach guide $guides {
    set box [$guide getBox]
    set reach [expr {max($reach, $x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1)}]
  }
  return $reach
}

# layers: the routing layers that the new guides take, lowest first; met5 joins them only where the
# global router had used it for this net, since over the macros it is the supply straps' layer
proc hold_guides {net reach layers} {
  set guides [$net getGuides]
  if {![llength $guides]} { return 0 }
  set used_met5 [expr {"met5" in [lmap guide $guides {[$guide getLayer] getName}]}]
  if {[net_guide_reach $net] <= $reach} { return 0 }
  lassign [net_pin_box $net] x0 y0 x1 y1
  set block [$net getBlock]
  set cell [guide_cell_size $block]
  set die [$block getDieArea]
  set bx0 [expr {max([$die xMin], ($x0 / $cell - 1) * $cell)}]
  set by0 [expr {max([$die yMin], ($y0 / $cell - 1) * $cell)}]
  set bx1 [expr {min([$die xMax], ($x1 / $cell + 2) * $cell)}]
  set by1 [expr {min([$die yMax], ($y1 / $cell + 2) * $cell)}]
  set box [odb::Rect]
  $box init $bx0 $by0 $bx1 $by1
  dict set ::held_guides [$net getName] [lmap guide $guides {
    set b [$guide getBox]
    list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]
  }]
  foreach guide $guides {
    if {![$guide isConnectedToTerm]} { odb::dbGuide_destroy $guide }
  }
  set tech [[$block getDataBase] getTech]
  if {$used_met5 && "met5" ni $layers} { lappend layers met5 }
  set previous ""
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "guides: no layer $name" }
    odb::dbGuide_create $net $layer $layer $box 0
    if {$previous ne ""} { odb::dbGuide_create $net $previous $layer $box 0 }
    set previous $layer
  }
  return 1
}

# Puts back the global router's guides of a net that hold_guides held; returns 0 for a net that it did
# not hold
proc restore_guides {net} {
  if {![info exists ::held_guides] || ![dict exists $::held_guides [$net getName]]} { return 0 }
  set tech [[[$net getBlock] getDataBase] getTech]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach saved [dict get $::held_guides [$net getName]] {
    lassign $saved layer via_layer x0 y0 x1 y1 congested term
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
    $guide setIsConnectedToTerm $term
  }
  dict unset ::held_guides [$net getName]
  return 1
}

# HELD GUIDES THAT THE DETAILED ROUTER REJECTS
# In run 23's second route ECO round the detailed router stopped before its first iteration with
# DRT-0218 (guide not connected to the design) on net3257, held to the box of its pins across the south
# macro row, where the first round had routed the same net within a held box. Given the router's output,
# this procedure puts back the global router's guides of the net that DRT-0218 names and returns its
# name, so that the router can start again; it returns "" where the output has no DRT-0218, and stops
# with an error on a net that it did not hold.
proc release_rejected_guides {block text} {
  if {![regexp {DRT-0218\] Guide is not connected to design for net (\S+)} $text -> name]} { return "" }
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
  if {$net eq "NULL"} { error "guides: DRT-0218 names $name, which is not in the block" }
  if {![restore_guides $net]} { error "guides: DRT-0218 on $name, whose guides were not held" }
  return [$net getName]
}

# 1 if the net's guides form one connected set in the plane (boxes that overlap or touch), else 0
proc guides_connected {net} {
  set boxes [lmap guide [$net getGuides] {
    set b [$guide getBox]
    list [$b xMin] [$b yMin] [$b xMax] [$b yMax]
  }]
  if {[llength $boxes] < 2} { return 1 }
  set reached [list [lindex $boxes 0]]
  set left [lrange $boxes 1 end]
  set grown 1
  while {$grown && [llength $left]} {
    set grown 0
    set rest {}
    foreach box $left {
      lassign $box x0 y0 x1 y1
      set touches 0
      foreach other $reached {
        lassign $other u0 v0 u1 v1
        if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} { set touches 1; break }
      }
      if {$touches} { lappend reached $box; set grown 1 } else { lappend rest $box }
    }
    set left $rest
  }
  return [expr {![llength $left]}]
}
