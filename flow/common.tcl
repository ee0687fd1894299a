source [file join [file dirname [info script]] settings.tcl]

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::macro_lef
}

proc read_corners {} {
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  read_liberty -corner slow $::macro_lib
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
  read_liberty -corner fast $::macro_fast_lib
  set_dont_use $::dont_use_cells
}

proc load_stage {name} {
  read_views
  read_db $::env(FLOW_OUT)/$name.odb
}

proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
}

# Scan twin of a flop master, or an empty string
proc scan_twin {master} {
  if {![regexp {^(.*__)([a-z]+)_(\d+)$} [$master getName] -> prefix base drive]} { return "" }
  if {![dict exists $::scan_twins $base]} { return "" }
  set db [ord::get_db]
  foreach candidate [list $prefix[dict get $::scan_twins $base]_$drive $prefix[dict get $::scan_twins $base]_1] {
    set twin [$db findMaster $candidate]
    if {$twin ne "NULL"} { return $twin }
  }
  error "scan: no scan twin for [$master getName]"
}

# Block terminals whose names match a pattern such as name or name[*], in bit order
proc ports_matching {pattern} {
  set block [ord::get_db_block]
  if {[regsub {\[\*\]$} $pattern {} base]} {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
        lappend found [list $bit $bterm]
      }
    }
    set ports {}
    foreach entry [lsort -integer -index 0 $found] { lappend ports [lindex $entry 1] }
  } else {
    set bterm [$block findBTerm $pattern]
    set ports [expr {$bterm eq "NULL" ? {} : [list $bterm]}]
  }
  if {![llength $ports]} { error "no port matches $pattern" }
  return $ports
}

# West edge of the pass-through corridor, in database units
proc corridor_x0 {} {
  return [expr {[[[ord::get_db_block] getCoreArea] xMax] - [dbu $::corridor_width]}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc write_stage {name} {
  write_db $::env(FLOW_OUT)/$name.odb
}

# Reads an SDC and stops on any name that matches nothing
proc read_checked_sdc {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\].*(not found|matches nothing).*$} $text line]} {
    error "sdc: $file names an object that does not exist: $line"
  }
}

# Stops on an unconstrained endpoint or an unclocked register
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  set text [utl::teeStringEnd]
  if {[regexp -line {^Warning: .*$} $text line]} {
    error "sdc: $line"
  }
}

# Worst and total negative slack of each clock at one corner
proc report_clock_slack {corner delay file} {
  foreach clock {clk_core clk_dec} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    if {![llength $paths]} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -path_group $clock] 0]
      if {$path ne ""} { set worst [get_property $path slack] }
    }
    set line [format "%s %s %s wns %.3f tns %.3f failing %d" $corner $delay $clock $worst $total [llength $paths]]
    puts "timing: $line"
    puts $file $line
  }
}

# Failing setup paths at the slow corner, grouped by start and end register, with the deepest logic of each group
proc report_failing_groups {file} {
  set groups {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    regsub {\[\d+\]} [regsub {\$_.*} [get_full_name [get_property $path startpoint]] {}] {[*]} start
    regsub {\[\d+\]} [regsub {\$_.*} [get_full_name [get_property $path endpoint]] {}] {[*]} end
    set depth 0
    foreach point [get_property $path points] {
      if {[get_property [get_property $point pin] direction] eq "output"} { incr depth }
    }
    set slack [get_property $path slack]
    set key "$start -> $end"
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] worst deepest count
      dict set groups $key [list [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}] [incr count]]
    } else {
      dict set groups $key [list $slack $depth 1]
    }
  }
  set report [open $file w]
  puts $report "worst_slack_ns depth endpoints start -> end"
  set rows {}
  dict for {key values} $groups { lappend rows [list {*}$values $key] }
  foreach row [lsort -real -index 0 $rows] {
    puts $report [format "%.3f %d %d %s" {*}$row]
  }
  close $report
}

# The global router blocks every layer over a block cell, met5 too, although the SRAM abstract obstructs
# met1 to met4 only. While it runs, the macros stand as plain cells and their obstructions are copied
# into the block, so that met5 over the rows carries east-west routes.
proc open_macro_tops {} {
  set block [ord::get_db_block]
  set obstructions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set orient [$inst getOrient]
    set box [$inst getBBox]
    lassign [rotate_point $orient 0 0] ax ay
    lassign [rotate_point $orient [$master getWidth] [$master getHeight]] bx by
    set dx [expr {[$box xMin] - min($ax, $bx)}]
    set dy [expr {[$box yMin] - min($ay, $by)}]
    foreach shape [$master getObstructions] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      lassign [rotate_point $orient [$shape xMin] [$shape yMin]] x0 y0
      lassign [rotate_point $orient [$shape xMax] [$shape yMax]] x1 y1
      lappend obstructions [odb::dbObstruction_create $block $layer [expr {min($x0, $x1) + $dx}] \
        [expr {min($y0, $y1) + $dy}] [expr {max($x0, $x1) + $dx}] [expr {max($y0, $y1) + $dy}]]
    }
    lappend ::open_masters $master
  }
  foreach master [lsort -unique $::open_masters] { $master setType CORE }
  set ::open_obstructions $obstructions
}

proc close_macro_tops {} {
  foreach obstruction $::open_obstructions { odb::dbObstruction_destroy $obstruction }
  foreach master [lsort -unique $::open_masters] { $master setType BLOCK }
  set ::open_obstructions {}
  set ::open_masters {}
}
set open_obstructions {}
set open_masters {}

proc rotate_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
  }
  error "macro orientation $orient is not handled"
}
