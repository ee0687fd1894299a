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
set macro_master_db [$db findMaster $macro_master]
set macro_long [microns [$macro_master_db getWidth]]
set macro_short [microns [$macro_master_db getHeight]]
set column_width [expr {$macro_short + 2 * $macro_halo}]
set column_count [llength $macro_columns]
set grid_step [lindex $macro_edge_grid 0]
set column_height [expr {2 * $macro_long + 3 * $column_end_gap + $grid_step}]

foreach lib [$db getLibs] {
  set site_db [$lib findSite $site]
  if {$site_db ne "NULL"} break
}
set site_width [microns [$site_db getWidth]]
set row_height [microns [$site_db getHeight]]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]

# Placeable area is the core less the macro columns, which are blocked over the full core height
set placeable [expr {$placed_area / $target_utilization}]
set blocked_width [expr {$column_count * $column_width}]
set core_height [expr {($blocked_width + sqrt($blocked_width ** 2 + 4 * $aspect_ratio * $placeable)) / (2 * $aspect_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set binding "utilization"
if {$core_height < $column_height} {
  set core_height [expr {ceil($column_height / $row_height) * $row_height}]
  set binding "macro columns"
}
set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
lassign $core core_x0 core_y0 core_x1 core_y1

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
source $platform_dir/make_tracks.tcl

set free_area [expr {($core_width - $column_count * $column_width) * $core_height}]
puts [format "floorplan: outline set by %s; die %.2f x %.2f um, core %.2f x %.2f um at (%.2f %.2f)" \
  $binding $die_width $die_height $core_width $core_height $core_x0 $core_y0]
puts [format "floorplan: placeable area %.0f um2, starting utilization %.1f%% (target %.1f%%)" \
  $free_area [expr {100 * $placed_area / $free_area}] [expr {100 * $target_utilization}]]

# STRIPS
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

set north_ports {}
foreach pattern [dict get $pin_sides north] { lappend north_ports {*}[ports_matching $pattern] }
set south_ports {}
foreach pattern [dict get $pin_sides south] { lappend south_ports {*}[ports_matching $pattern] }
set vertical_pitch [expr {$edge_pin_tracks * [track_pitch [dict get $edge_pin_layer north] 1]}]
set edge_pins [expr {max([llength $north_ports], [llength $south_ports])}]
set strip_e [expr {$edge_pins * $vertical_pitch + 2 * $strip_e_margin}]

# MACRO ORIENTATION
# Port 0 faces west on every macro but those listed in port0_east
set orient_pin {dout0[0]}
proc port0_faces_west {inst} {
  set box [[$inst findITerm $::orient_pin] getBBox]
  set inst_box [$inst getBBox]
  return [expr {[$box xMin] + [$box xMax] < [$inst_box xMin] + [$inst_box xMax]}]
}

set columns {}
set orients {}
set index 0
foreach column $macro_columns {
  foreach name $column {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: macro $name not found" }
    set want_west [expr {$name ni $port0_east}]
    foreach orient {R90 R270} {
      $inst setOrient $orient
      if {[port0_faces_west $inst] == $want_west} break
    }
    dict set columns $name $index
    dict set orients $name $orient
  }
  incr index
}

# STRIP WIDTHS
# Strips A to D take equal shares of the free width. Sized by the cell area of their units, they
# still filled to one density in global placement, and the larger units spilled over the columns.
source [file join [file dirname [info script]] strips.tcl]
set crossings [assign_strips $block $columns]
set areas [strip_areas $block]
puts "floorplan: nets across the four columns, counted from the strips: $crossings"
puts "floorplan: cell area by strip (um2) [dict map {name area} $areas {format %.0f $area}]"

set shared_width [expr {$core_width - $column_count * $column_width - $strip_e}]
set strips {}
foreach name {A B C D} {
  dict set strips $name [expr {$shared_width / 4}]
}
dict set strips E $strip_e
puts "floorplan: strip widths (um) [dict map {name width} $strips {format %.1f $width}]"

# MACROS
# The middle gap takes 60 um where the core is tall enough, and never less than the end gap
set spare [expr {$core_height - 2 * $macro_long - 2 * $column_end_gap - $grid_step}]
set middle_gap [expr {floor(min($column_middle_gap, $spare) / $grid_step) * $grid_step}]
if {$middle_gap < $column_end_gap} {
  set middle_gap [expr {ceil($column_end_gap / $grid_step) * $grid_step}]
}
set column_span [expr {2 * $macro_long + $middle_gap}]
set bottom_y [expr {$core_y0 + ($core_height - $column_span) / 2}]
set bottom_y [expr {round(($bottom_y - [lindex $macro_edge_grid 1]) / $grid_step) * $grid_step + [lindex $macro_edge_grid 1]}]
set top_y [expr {$bottom_y + $macro_long + $middle_gap}]
if {$bottom_y - $core_y0 < $column_end_gap || $core_y1 - ($top_y + $macro_long) < $column_end_gap} {
  error "floorplan: column end gap below $column_end_gap um"
}
puts [format "floorplan: column gaps %.2f (south) %.2f (middle) %.2f (north) um" [expr {$bottom_y - $core_y0}] \
  $middle_gap [expr {$core_y1 - $top_y - $macro_long}]]

set x $core_x0
set strip_names [dict keys $strips]
set column_boxes {}
foreach column $macro_columns strip [lrange $strip_names 0 end-1] {
  set x [expr {$x + [dict get $strips $strip]}]
  set macro_x [expr {ceil(($x + $macro_halo) / $site_width) * $site_width}]
  foreach name $column y [list $top_y $bottom_y] {
    set inst [$block findInst $name]
    set orient [dict get $orients $name]
    place_macro -macro_name $name -location [list $macro_x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-20s %s at (%.2f %.2f)" $name $orient $macro_x $y]
  }
  lappend column_boxes [list [expr {$macro_x - $macro_halo}] $core_y0 \
    [expr {$macro_x + $macro_short + $macro_halo}] $core_y1]
  set x [expr {$macro_x + $macro_short + $macro_halo}]
}
set strip_e_x0 $x

# Keep-outs over the halos and column gaps
foreach box $column_boxes {
  create_blockage -region $box
}
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$core_height / 2}]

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
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != $column_count * 2} {
  error "floorplan: [llength $macros] macros in the netlist, the floorplan has [expr {$column_count * 2}]"
}

# PINS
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

foreach side {west east} {
  set ports {}
  foreach pattern [dict get $pin_sides $side] { lappend ports {*}[ports_matching $pattern] }
  set pitch [expr {$edge_pin_tracks * [track_pitch [dict get $edge_pin_layer $side] 0]}]
  place_edge $side $ports [expr {($core_y0 + $core_y1 - [llength $ports] * $pitch) / 2}]
}
place_edge north $north_ports [expr {$strip_e_x0 + $strip_e_margin}]
place_edge south $south_ports [expr {$strip_e_x0 + $strip_e_margin}]

# STRIP E KEEP-OUT
# Strip E keeps its north and south bands for the pass-through stages and a window beside the out_ pins
# for the framer. The rest is blocked, so that strip D cannot spill into it and add wires over column M.
set out_ys {}
foreach bterm [$block getBTerms] {
  if {![string match out_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend out_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set window_middle [expr {([tcl::mathfunc::min {*}$out_ys] + [tcl::mathfunc::max {*}$out_ys]) / 2}]
set keep_x0 [dbu $strip_e_x0]
set keep_x1 [dbu $core_x1]
set band_y0 [dbu [expr {$core_y0 + $strip_e_band}]]
set band_y1 [dbu [expr {$core_y1 - $strip_e_band}]]
set window_y0 [expr {$window_middle - [dbu $strip_e_window]}]
set window_y1 [expr {$window_middle + [dbu $strip_e_window]}]
odb::dbBlockage_create $block $keep_x0 $band_y0 $keep_x1 $window_y0
odb::dbBlockage_create $block $keep_x0 $window_y1 $keep_x1 $band_y1
puts [format "floorplan: strip E blocked from %.2f to %.2f um and from %.2f to %.2f um" \
  [microns $band_y0] [microns $window_y0] [microns $window_y1] [microns $band_y1]]

set placed 0
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] pins placed; every port needs a side"
}

# REPORT
set report [open $::env(FLOW_OUT)/floorplan.rpt w]
puts $report [format "synthesized_cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report [format "placed_cell_area_um2 %.1f" $placed_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f %.2f %.2f" {*}$core]
puts $report [format "placeable_area_um2 %.1f" $free_area]
puts $report [format "utilization_pct %.2f" [expr {100 * $placed_area / $free_area}]]
puts $report "outline_set_by $binding"
puts $report "strip_widths_um [dict map {name width} $strips {format %.2f $width}]"
puts $report "strip_cell_area_um2 [dict map {name area} $areas {format %.0f $area}]"
puts $report "column_crossings $crossings"
close $report

write_stage floorplan
