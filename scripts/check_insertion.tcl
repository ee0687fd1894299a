source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(INSERTION_DB)
set spef [expr {[info exists ::env(INSERTION_SPEF)] ? $::env(INSERTION_SPEF) : ""}]
set limit 3.5                              ;# ns, the decoder's budgets assume it

read_views
read_db $database

# SLOW CORNER
# Only the slow libraries are loaded, so every arrival below is an ss 1.60 V 100 C figure
define_corners slow
foreach lib $slow_libs { read_liberty -corner slow $lib }
read_liberty -corner slow $macro_lib

# CONSTRAINTS AND PARASITICS
# The functional constraints carry the 5% clock derates, so late arrivals include them
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [get_clocks clk_dec]
if {$spef ne ""} {
  utl::redirectStringBegin
  read_spef -corner slow $spef
  report_parasitic_annotation -report_unannotated
  set spef_report [utl::redirectStringEnd]
  set source "SPEF $spef"
} else {
  set_wire_parasitics
  estimate_parasitics -placement
  set source "placement estimate"
}

# CLOCK TREE
# Nets and drivers from the port through buffers, inverters and clock gates, for the SPEF coverage
proc plain {name} {
  return [string map {\\ ""} $name]
}

set block [ord::get_db_block]
set tree_nets {}
set tree_drivers [list clk_dec]
set pending [list [[$block findBTerm clk_dec] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $tree_nets [plain [$net getName]]]} continue
  dict set tree_nets [plain [$net getName]] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {__s?dlclkp_\d+$} $master] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $master]} {
      foreach candidate [$inst getITerms] { if {[$candidate isOutputSignal]} { set output $candidate } }
    } else {
      continue
    }
    lappend tree_drivers [plain "[$inst getName]/[[$output getMTerm] getName]"]
    lappend pending [$output getNet]
  }
}

set spef_faults {}
set spef_warnings 0
if {$spef ne ""} {
  foreach line [split $spef_report \n] {
    if {[string match {\[WARNING*} $line]} { incr spef_warnings }
    if {[regexp {^\[WARNING STA-\d+\].*pin (\S+):\S+ not found} $line -> net] && [dict exists $tree_nets [plain $net]]} {
      lappend spef_faults "clock net $net: [string trim $line]"
    }
    if {[regexp {^\s+(\S+)\s*$} $line -> driver] && [plain $driver] in $tree_drivers} {
      lappend spef_faults "clock driver $driver has no parasitics in the SPEF"
    }
  }
}

# LATENCY AT EVERY REGISTER
set pins [all_registers -clock clk_dec -clock_pins]
if {![llength $pins]} {
  puts "FAIL no register clock pin on clk_dec"
  puts "check_insertion: FAIL"
  exit 1
}

set largest ""
set smallest ""
set unclocked {}
foreach pin $pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$largest eq "" || $late > [lindex $largest 0]} { set largest [list $late [get_full_name $pin]] }
  if {$smallest eq "" || $early < [lindex $smallest 0]} { set smallest [list $early [get_full_name $pin]] }
}

if {$largest eq ""} {
  puts "FAIL none of the [llength $pins] clk_dec clock pins has an arrival"
  puts "check_insertion: FAIL"
  exit 1
}

puts "clk_dec insertion delay at ss 1.60 V 100 C, parasitics from the $source, $database"
puts [format "%-10s %9s  %s" latency ns pin]
puts [format "%-10s %9.3f  %s" largest {*}$largest]
puts [format "%-10s %9.3f  %s" smallest {*}$smallest]
puts [format "%-10s %9.3f" spread [expr {[lindex $largest 0] - [lindex $smallest 0]}]]
puts [format "%-10s %9d" pins [llength $pins]]
puts [format "%-10s %9d" "tree nets" [dict size $tree_nets]]

set failures 0
if {$spef ne ""} {
  if {[regexp -line {^Found (\d+) unannotated drivers} $spef_report -> unannotated] &&
      [regexp -line {^Found (\d+) partially unannotated drivers} $spef_report -> partial]} {
    puts "note: the SPEF gave $spef_warnings warnings, $unannotated drivers unannotated and $partial partly annotated"
  } else {
    puts "FAIL report_parasitic_annotation gave no driver counts"
    incr failures
  }
}
if {[llength $spef_faults]} {
  puts "FAIL [llength $spef_faults] SPEF faults on the clk_dec tree, first [lindex $spef_faults 0]"
  incr failures
}
if {[llength $unclocked]} {
  puts "FAIL [llength $unclocked] clock pins without an arrival, first [lindex $unclocked 0]"
  incr failures
}
if {[lindex $largest 0] > $limit} {
  puts [format "FAIL largest insertion delay %.3f ns is above %.1f ns" [lindex $largest 0] $limit]
  incr failures
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "check_insertion: %s (largest %.3f ns, limit %.1f ns)" $verdict [lindex $largest 0] $limit]
exit [expr {$failures ? 1 : 0}]
