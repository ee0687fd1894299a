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
    set rules [glob -nocomplain $platform_dir/*.rules]
    if {[llength $rules] != 1} {
      error "handoff: expected one OpenRCX rules file in $platform_dir, found [llength $rules]"
    }
    # The sky130hd rules hold a single nominal model, so every corner is extracted with the same RC
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file [lindex $rules 0]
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
