# SIGN-OFF PARASITICS OF THE FINAL ROUTES
# Procedures for the steps that decide hold, and the ECO's patch timing, on the routes that they leave: the
# base flow's route_final stage and the ECO layout's closing rounds. A round writes the database, has the
# sign-off command extract it (`signoff run --only parasitics`, the same extraction as sign-off's), and
# times it at ss, tt and ff on those SPEF files. A step that changes cells routes their nets again, and the
# next round extracts and times the new routes, so the last word is always a timing of the routes that the
# stage writes.

set closure_signoff [expr {[info exists ::env(SIGNOFF)] ? $::env(SIGNOFF) : "signoff"}]
set closure_typ_libs [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib]

# The three corners that sign-off times hold at
proc closure_corners {} {
  define_corners slow typ fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  read_liberty -corner slow $::macro_lib
  foreach lib $::closure_typ_libs { read_liberty -corner typ $lib }
  read_liberty -corner typ $::macro_lib
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
  read_liberty -corner fast $::macro_fast_lib
  set_dont_use $::dont_use_cells
}

# Sign-off names each corner's SPEF by the corner of its cell library
proc closure_spef {folder libs} {
  if {![regexp {sky130_fd_sc_hd__([^/]+)\.lib$} [lindex $libs 0] -> lib_corner]} {
    error "closure: no corner in the library name [lindex $libs 0]"
  }
  set spef $folder/parasitics/$lib_corner.spef
  if {![file exists $spef]} { error "closure: no parasitics for corner $lib_corner: $spef" }
  return $spef
}

# Sign-off's extraction of a written database, read for the three corners. The command fails on a net
# without wires or with partial ones, and so does this procedure.
proc closure_extract {config defines out} {
  set command [list $::closure_signoff run $config --only parasitics {*}$defines -j 3 --out $out]
  puts "closure: [join $command]"
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    error "closure: the sign-off extraction failed: $message"
  }
  foreach {corner libs} [list slow $::slow_libs typ $::closure_typ_libs fast $::fast_libs] {
    read_spef -corner $corner [closure_spef $out $libs]
  }
}

# Worst hold slack of each endpoint whose slack at any of the three corners lies below slack_max:
# a dictionary from endpoint name to {slack corner}. It keeps no path object, since the next path search
# frees them.
proc closure_hold_paths {slack_max {through {}}} {
  set worst {}
  foreach corner {slow typ fast} {
    set options [list -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
    if {[llength $through]} { lappend options -through $through }
    foreach path [find_timing_paths {*}$options] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
        dict set worst $end [list $slack $corner]
      }
    }
  }
  return $worst
}

# Setup at ss and hold at ss, tt and ff of each clock, into a report and the log
proc closure_report {file} {
  set report [open $file w]
  report_clock_slack slow max $report
  foreach corner {slow typ fast} { report_clock_slack $corner min $report }
  close $report
}

# Placement status, master and location of every instance, to find what a repair changed
proc closure_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# Signal nets of the cells that are new, resized or moved since a snapshot
proc closure_changed_nets {block snapshot} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name]} {
      lassign [dict get $snapshot $name] status master location
      if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
  }
  return $changed
}

# Detailed routing of whatever has no wires. Where the router rejects the global router's held guides
# (DRT-0218), they are put back and it runs again; where a pin has no access point (DRT-1231), its net's
# wires are destroyed and it runs again, up to ten times each. Returns the nets so destroyed, and leaves
# the router's last report in ::closure_route_text.
proc closure_detailed_route {drc_report iterations label} {
  set block [ord::get_db_block]
  set unrouted {}
  set rejected {}
  while {1} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set released [release_rejected_guides $block $text]
    if {$released ne ""} {
      if {[llength $rejected] >= 10} { error $message }
      lappend rejected $released
      puts "$label: DRT-0218 on $released, the global router's guides put back"
      continue
    }
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { error "$label: DRT-1231 names $inst_name, which is not in the block" }
    set net [[$inst findITerm $pin_name] getNet]
    if {[lsearch -exact $unrouted $net] >= 0 || [llength $unrouted] >= 10} { error $message }
    lappend unrouted $net
    puts "$label: DRT-1231 on $inst_name/$pin_name, wires of [$net getName] destroyed"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set ::closure_route_text $text
  return $unrouted
}

# Pins over the SDC's slew and capacitance limits at ss on the loaded parasitics, as sign-off reports them:
# a dictionary from "slew <pin>" or "capacitance <pin>" to the value. The report goes to file.
proc closure_electrical {file} {
  report_check_types -max_slew -max_capacitance -corner slow -violators -max_count 10000000 -no_line_splits \
    -digits 6 > $file
  return [closure_read_electrical $file]
}

# The same dictionary read from such a report; the report lists only the kinds that have violators, and a
# line of a violator that does not parse stops it
proc closure_read_electrical {file} {
  if {![file exists $file]} { error "closure: no electrical report $file" }
  set faults {}
  set headers 0
  set kind ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq "max slew"} { set kind slew; incr headers; continue }
    if {$line eq "max capacitance"} { set kind capacitance; incr headers; continue }
    if {![string match {*(VIOLATED)} $line]} continue
    if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      close $handle
      error "closure: unparsed line in $file: $line"
    }
    dict set faults "$kind $pin" $value
  }
  close $handle
  return $faults
}

# The faults of one such dictionary that another lacks, or that it has with a value more than 1% larger
proc closure_new_faults {faults base} {
  set new {}
  dict for {key value} $faults {
    if {[dict exists $base $key] && $value <= [dict get $base $key] * 1.01} continue
    dict set new $key $value
  }
  return $new
}
