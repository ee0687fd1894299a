source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(FLOW_OUT)/synth.v
link_design pcc
set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
set cell_area 0.0
set scan_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
  }
}
set placed_area [expr {$cell_area + $scan_area}]
puts [format "floorplan: synthesized cell area %.0f um2, scan replacement adds %.0f um2, total %.0f um2" \
  $cell_area $scan_area $placed_area]

# OUTLINE
foreach lib [$db getLibs] {
  set site_db [$lib findSite $site]
  if {$site_db ne "NULL"} break
}
set site_width [microns [$site_db getWidth]]
set row_height [microns [$site_db getHeight]]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
lassign $core core_x0 core_y0 core_x1 core_y1

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
source $platform_dir/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f %.2f)" \
  $die_width $die_height $core_width $core_height $core_x0 $core_y0]

# MACRO ROWS
set macro_master_db [$db findMaster $macro_master]
set macro_width [microns [$macro_master_db getWidth]]
set macro_height [microns [$macro_master_db getHeight]]
lassign $macro_edge_grid grid_step grid_offset

proc top_on_grid {y direction} {
  lassign $::macro_edge_grid step offset
  set steps [expr {($y - $offset) / $step}]
  set steps [expr {$direction < 0 ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$steps * $step + $offset}]
}

proc on_site {x} {
  return [expr {ceil($x / $::site_width - 1e-6) * $::site_width}]
}

# The north row stands flush with the core's north edge, since its port-1 pins are tied off. The south
# row stands over the channel, and the middle row halves the space between them into two streets.
set north_y [expr {[top_on_grid $core_y1 -1] - $macro_height}]
set south_y [expr {[top_on_grid [expr {$core_y0 + $south_channel + $macro_height}] 1] - $macro_height}]
set middle_top [expr {($south_y + $macro_height + $north_y + $macro_height) / 2}]
set middle_y [expr {[top_on_grid $middle_top 1] - $macro_height}]
set row_y [dict create north $north_y middle $middle_y south $south_y]
set corridor_x0 [expr {$core_x1 - $corridor_width}]

set macro_row {}
dict for {row names} $macro_rows {
  set count [llength $names]
  set span [expr {$count * $macro_width + ($count - 1) * $macro_gap}]
  if {$row eq "middle" && $middle_row_align eq "east"} {
    set x [expr {$corridor_x0 - $macro_gap - $span - $site_width}]
  } elseif {$row eq "middle" && $middle_row_align eq "centre"} {
    # Centre, the row stands in the middle between the core's west edge and the corridor, with an
    # opening at each end
    set x [expr {$core_x0 + ($corridor_x0 - $core_x0 - $span) / 2}]
  } else {
    set x [expr {$core_x0 + $macro_gap}]
  }
  set x [on_site $x]
  foreach name $names {
    # Split, the middle row's last macro stands at the east end and the opening lies between
    if {$row eq "middle" && $middle_row_align eq "split" && $name eq [lindex $names end]} {
      set x [on_site [expr {$corridor_x0 - $macro_gap - $macro_width - $site_width}]]
    }
    # At, each macro of the middle row is centred on the x (um) that the setting lists for it
    if {$row eq "middle" && [lindex $middle_row_align 0] eq "at"} {
      set x [on_site [expr {[lindex $middle_row_align [expr {[lsearch -exact $names $name] + 1}]] - $macro_width / 2}]]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: macro $name not found" }
    # Set directly: place_macro moves a macro by up to 0.5 um to put some of its pins on tracks, which
    # takes the top edge off the 6.9 um grid and a gap under 60 um
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu [dict get $row_y $row]]
    $inst setPlacementStatus FIRM
    dict set macro_row $name $row
    puts [format "floorplan: %-18s %-6s R0 at (%.2f %.2f)" $name $row $x [dict get $row_y $row]]
    set x [on_site [expr {$x + $macro_width + $macro_gap}]]
  }
  if {$x - $macro_gap > $corridor_x0 - $macro_gap + $site_width} {
    error "floorplan: the $row row runs into the corridor"
  }
}
set south_top [expr {$south_y + $macro_height}]
set middle_top [expr {$middle_y + $macro_height}]
puts [format "floorplan: channel %.2f um, south street %.2f um, north street %.2f um, north edge %.2f um" \
  [expr {$south_y - $core_y0}] [expr {$middle_y - $south_top}] [expr {$north_y - $middle_top}] \
  [expr {$core_y1 - $north_y - $macro_height}]]

# MACRO LEGALITY
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_box [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: [$inst getName] is not placed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + [dbu $macro_gap] - $grid && [$other_box xMin] < [$box xMax] + [dbu $macro_gap] - $grid &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] stands closer than $macro_gap um to [$other getName]"
    }
  }
}
if {[llength $macros] != [llength [concat {*}[dict values $macro_rows]]]} {
  error "floorplan: [llength $macros] macros in the netlist, the rows hold [llength [concat {*}[dict values $macro_rows]]]"
}

# HALOS
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# GAP BANDS
# Address and control pins on a short edge are driven from a band beside it at their own heights. The
# rest of each gap takes a soft blockage, so that global placement leaves it to the drivers and routes.
proc pin_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# Height spans (um) of the driven pins on one short edge, each widened by band_reach
proc edge_bands {inst side} {
  set box [$inst getBBox]
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![pin_driven $iterm]} continue
    set pin [$iterm getBBox]
    set on_west [expr {[$pin xMin] == [$box xMin]}]
    set on_east [expr {[$pin xMax] == [$box xMax]}]
    if {($side eq "west" && !$on_west) || ($side eq "east" && !$on_east)} continue
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    lappend spans [list [expr {[microns $y] - $::band_reach}] [expr {[microns $y] + $::band_reach}]]
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span y0 y1
    if {[llength $merged] && $y0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Soft blockages over a gap column from x0 to x1, outside the band spans
proc block_outside {x0 x1 y0 y1 spans} {
  set y $y0
  foreach span [concat $spans [list [list $y1 $y1]]] {
    lassign $span band_y0 band_y1
    set band_y0 [expr {max($y0, $band_y0)}]
    if {$band_y0 > $y} {
      set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y] [dbu $x1] [dbu $band_y0]]
      $blockage setSoft
    }
    set y [expr {max($y, min($y1, $band_y1))}]
  }
}

set gap_bands {}
dict for {row names} $macro_rows {
  set y0 [dict get $row_y $row]
  set y1 [expr {$y0 + $macro_height}]
  set previous ""
  foreach name [concat $names [list ""]] {
    set inst [expr {$name eq "" ? "" : [$block findInst $name]}]
    set west_x [expr {$previous eq "" ? $core_x0 : [microns [[$previous getBBox] xMax]] + $macro_halo}]
    set east_x [expr {$inst eq "" ? $corridor_x0 : [microns [[$inst getBBox] xMin]] - $macro_halo}]
    # A gap toward the opening or the corridor is open to placement
    set closed [expr {$east_x - $west_x < $macro_gap + 1.0}]
    foreach side {west east} neighbour [list $previous $inst] {
      if {$neighbour eq ""} continue
      set spans [edge_bands $neighbour [expr {$side eq "west" ? "east" : "west"}]]
      # A gap between two macros is split between their bands, an outer gap is one band
      set middle [expr {$closed && $previous ne "" && $inst ne "" ? ($west_x + $east_x) / 2 : ""}]
      if {$side eq "west"} {
        set band_x0 $west_x
        set band_x1 [expr {$middle ne "" ? $middle : $closed ? $east_x : $west_x + $macro_gap / 2}]
      } else {
        set band_x0 [expr {$middle ne "" ? $middle : $closed ? $west_x : $east_x - $macro_gap / 2}]
        set band_x1 $east_x
      }
      foreach span $spans {
        lappend gap_bands [list [$neighbour getName] [expr {$side eq "west" ? "east" : "west"}] [format %.2f $band_x0] [format %.2f [lindex $span 0]] \
          [format %.2f $band_x1] [format %.2f [lindex $span 1]]]
      }
      if {$closed} { block_outside $band_x0 $band_x1 $y0 $y1 $spans }
    }
    set previous $inst
  }
}
foreach band $gap_bands { puts "floorplan: band at the [lindex $band 1] edge of [lindex $band 0]: [lrange $band 2 end]" }

# CHANNEL
# Global placement keeps to the channel rows next to the south row, where the write-side drivers go;
# the rows below stay free for the front end's write buses and the repair buffers. The blockage ends on
# a row edge, channel_rows whole rows under the top row below the halo, so that no open row is cut.
set channel_x1 $corridor_x0
set channel_top [expr {$core_y0 + floor(($south_y - $macro_halo - $core_y0) / $row_height + 1e-6) * $row_height}]
set channel_y1 [expr {$channel_top - $channel_rows * $row_height}]
set blockage [odb::dbBlockage_create $block [dbu $core_x0] [dbu $core_y0] [dbu $channel_x1] [dbu $channel_y1]]
$blockage setSoft

# PINS
proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [[ord::get_db_block] findTrackGrid $layer]
}
proc track_pitch {layer_name vertical} {
  set grid [track_grid $layer_name]
  if {$vertical} {
    return [microns [lindex [$grid getGridPatternX 0] 2]]
  }
  return [microns [lindex [$grid getGridPatternY 0] 2]]
}

proc place_edge {side ports start} {
  set layer [dict get $::edge_pin_layer $side]
  set vertical [expr {$side in {north south}}]
  set grid [track_grid $layer]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set pitch [expr {$::edge_pin_tracks * $step}]
  set position [expr {$origin + int(ceil(([dbu $start] - $origin) / double($pitch))) * $pitch}]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set depth 1.0
  set die [[ord::get_db_block] getDieArea]
  foreach bterm $ports {
    set along [microns $position]
    switch $side {
      west  { set location [list [expr {[microns [$die xMin]] + $depth / 2}] $along]; set size [list $depth $width] }
      east  { set location [list [expr {[microns [$die xMax]] - $depth / 2}] $along]; set size [list $depth $width] }
      north { set location [list $along [expr {[microns [$die yMax]] - $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $along [expr {[microns [$die yMin]] + $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr position $pitch
  }
}

# West and east pins are centred on a street or the middle row, the north and south pins stand over
# the corridor
set pin_centres [dict create middle [expr {$middle_y + $macro_height / 2}] \
  south_street [expr {($south_y + $macro_height + $middle_y) / 2}] north_street [expr {($middle_y + $macro_height + $north_y) / 2}]]
foreach side {west east} {
  set ports {}
  foreach pattern [dict get $pin_sides $side] { lappend ports {*}[ports_matching $pattern] }
  set pitch [expr {$edge_pin_tracks * [track_pitch [dict get $edge_pin_layer $side] 0]}]
  set centre [dict get $pin_centres [dict get $side_pin_centre $side]]
  place_edge $side $ports [expr {$centre - [llength $ports] * $pitch / 2}]
}
foreach side {north south} {
  set ports {}
  foreach pattern [dict get $pin_sides $side] { lappend ports {*}[ports_matching $pattern] }
  set pitch [expr {$edge_pin_tracks * [track_pitch [dict get $edge_pin_layer $side] 1]}]
  if {[llength $ports] * $pitch > $corridor_width - 2 * $corridor_margin} {
    error "floorplan: [llength $ports] $side pins need [expr {[llength $ports] * $pitch}] um, the corridor has $corridor_width"
  }
  place_edge $side $ports [expr {$corridor_x0 + $corridor_margin}]
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] pins placed; every port needs a side"
}

# PLACEABLE AREA
# Row area left after the halos, which is what placement can use
set placeable 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set placeable [expr {$placeable + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}
puts [format "floorplan: placeable area %.0f um2, utilization %.2f%% (%.2f%% of the first floorplan's placeable area at freeze)" \
  $placeable [expr {100 * $placed_area / $placeable}] $freeze_utilization]

# REGIONS AND CROSSINGS
source [file join [file dirname [info script]] regions.tcl]
set spots [floorplan_spots]
assign_regions $block $spots $region_units
set crossings [concat [count_crossings $block] [spot_links 24]]

# REPORT
set report [open $::env(FLOW_OUT)/floorplan.rpt w]
puts $report [format "synthesized_cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report [format "placed_cell_area_um2 %.1f" $placed_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f %.2f %.2f" {*}$core]
puts $report [format "placeable_area_um2 %.1f" $placeable]
puts $report [format "utilization_pct %.2f" [expr {100 * $placed_area / $placeable}]]
puts $report "freeze_utilization_pct $freeze_utilization"
puts $report [format "rows_um channel %.2f south %.2f middle %.2f north %.2f" [expr {$south_y - $core_y0}] $south_y $middle_y $north_y]
puts $report [format "corridor_um %.2f %.2f" $corridor_x0 $core_x1]
foreach band $gap_bands { puts $report "band $band" }
foreach line $crossings { puts $report "crossing $line" }
close $report

write_stage floorplan
