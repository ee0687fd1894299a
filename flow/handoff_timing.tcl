source [file join [file dirname [info script]] common.tcl]

read_views
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# LIBRARIES
# Only this corner is loaded. With several corners in one session the model of the fast corner takes
# its clock-to-output delays from the slow one, which hides hold misses at the top.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $macro_lib

# PARASITICS
set spef $out/${top}_$corner.spef
if {$::env(HANDOFF_PARASITICS) eq "extracted"} {
  if {$mode eq "func"} {
    if {!$routed} {
      error "handoff: $::env(HANDOFF_DB) has no routed net, so it cannot be extracted"
    }
    # Each corner takes the kit's own OpenRCX rules for its RC (sky130A's libs.tech/openlane: max at the
    # slow corner, nominal at the typical one, min at the fast one); the platform's single nominal model
    # gave every corner the same RC up to run 22
    set rc_of {ss max tt nom ff min}
    set process [string range $corner 0 1]
    if {![dict exists $rc_of $process]} { error "handoff: no RC corner for the library corner $corner" }
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_of $process].calibre
    if {![file exists $rules]} { error "handoff: no OpenRCX rules at $rules" }
    # The technology LEF gives the cuts no resistance; the kit's Magic technology file does, in milliohms
    # per contact in its extract section, and its contact names map to the LEF's cut layers
    set magic_tech $::env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech
    set handle [open $magic_tech]
    set text [read $handle]
    close $handle
    foreach {contact layer} {mcon mcon m2c via m3c via2 via3 via3 via4 via4} {
      if {![regexp -line "^\\s*contact\\s+$contact\\s+(\\d+)\\s*$" $text -> milliohms]} {
        error "handoff: no resistance for contact $contact in $magic_tech"
      }
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$milliohms / 1000.0}]
    }
    define_process_corner -ext_model_index 0 $process
    extract_parasitics -ext_model_file $rules
    write_spef $spef
  }
  # HANDOFF_SPEF_IN reads a given SPEF in place of the one written here, for the check's bad input
  if {[info exists ::env(HANDOFF_SPEF_IN)] && $::env(HANDOFF_SPEF_IN) ne ""} {
    read_spef $::env(HANDOFF_SPEF_IN)
  } else {
    read_spef $spef
  }
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    error "handoff: report_parasitic_annotation gave no driver counts"
  }
  # A driver whose net has no load has no wire to extract (an unused tie output, or a gate output that
  # synthesis left without fanout); every other listed driver is a net without parasitics
  set missing {}
  set unloaded 0
  set listed 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> pin_name]} continue
    incr listed
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      lappend missing $pin_name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] +
                       [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
    }
    if {$loads > 0} { lappend missing $pin_name } else { incr unloaded }
  }
  if {$listed < $unannotated + $partial} {
    error "handoff: report_parasitic_annotation counted [expr {$unannotated + $partial}] drivers and listed $listed"
  }
  puts "handoff: $unannotated unannotated and $partial partially annotated drivers, $unloaded of them without a load"
  if {[llength $missing]} {
    error "handoff: [llength $missing] loaded drivers without parasitics, the first [lrange $missing 0 4]"
  }
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# CONSTRAINTS
# A routed database has its clock tree, so its clocks are propagated and the port budgets refer to
# the mean clock arrival
set ::clock_tree_built $routed
# The model would count the clock ports' driving cell into every arc (60 to 86 ps at ff on run 16), and
# at the top the chip's tree drives these ports. The views are written without it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  foreach port [lindex $args end] {
    if {[get_full_name $port] in {clk_core clk_dec}} return
  }
  sdc_set_driving_cell {*}$args
}
read_checked_sdc constraints/$mode.sdc
check_constrained

# VIEWS
if {$mode eq "func"} {
  write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
}
# Each mode's SDC comes from the session of the slow corner, at which setup is signed off
if {[string match *__$corner.lib [lindex $slow_libs 0]]} {
  write_sdc -no_timestamp $out/${top}_$mode.sdc
}
