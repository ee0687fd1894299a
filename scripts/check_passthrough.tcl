source [file join [file dirname [info script]] .. flow common.tcl]

set netlist $::env(PASSTHROUGH_NETLIST)
set required_stages 2
set stage_limit 4                          ;# a path is followed no further than this many stages
set routes {
  pt_in_data   pt_out_data
  pt_in_valid  pt_out_valid
  pt_credit_in pt_credit_out
}

read_views
foreach lib [concat $slow_libs [list $macro_lib]] { read_liberty $lib }
read_verilog $netlist
link_design pcc
set block [ord::get_db_block]

# CELL CLASSES
proc is_register {master} {
  return [regexp {__(s?e?df[a-z]+|dl[xr][tb][pn])_\d+$} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {__s?dlclkp_\d+$} [$master getName]]
}

proc is_clock_buffer {master} {
  return [regexp {__(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [$master getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Port at the root of a register's clock, through buffers and clock gates
proc clock_root {inst} {
  set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : ([$inst findITerm GATE_N] ne "NULL" ? "GATE_N" : "GATE")}]
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set source [driver $net]
    if {$source eq "NULL"} break
    set cell [$source getInst]
    if {[is_clock_gate [$cell getMaster]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_clock_buffer [$cell getMaster]]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# STAGE TRACE
# Data pins of registers count a stage. Scan, clock, enable and reset pins end a path, so do macros.
# Result is {output_port stages} for every output reached, stages above the limit reported as the limit plus one.
proc trace {bterm} {
  global stage_limit
  set reached {}
  set pending [list [list [$bterm getNet] 0]]
  set seen {}
  set foreign_clocks {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net stages
    if {$net eq "NULL" || [dict exists $seen [$net getName]/$stages]} continue
    dict set seen [$net getName]/$stages 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { dict set reached [$port getName]/$stages [list [$port getName] $stages] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || [is_clock_gate $master]} continue
      if {[is_register $master]} {
        if {$pin ni {D DE}} continue
        if {[clock_root $inst] ne "clk_dec"} { dict set foreign_clocks [$inst getName] 1 }
        if {$stages + 1 > $stage_limit} {
          dict set reached limit [list "" [expr {$stage_limit + 1}]]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [list [$output getNet] [expr {$stages + 1}]] }
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend pending [list [$output getNet] $stages] }
      }
    }
  }
  return [list [dict values $reached] [dict keys $foreign_clocks]]
}

# CHECK EVERY BIT
set failures 0
set bits 0
puts [format "%-14s %-14s %5s  %s" input output bits result]
foreach {input output} $routes {
  set group_failures 0
  set group_bits 0
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp "^$input\(\\\[\\d+\\\]\)?\$" [$bterm getName] -> index]} {
      lappend inputs [list $bterm [string map [list $input $output] [$bterm getName]]]
    }
  }
  foreach entry $inputs {
    lassign $entry bterm expected
    lassign [trace $bterm] reached foreign
    set own {}
    set others {}
    foreach hit $reached {
      lassign $hit port stages
      if {$port eq $expected} {
        lappend own $stages
      } elseif {![string match scan_out* $port]} {
        lappend others "[expr {$port eq "" ? "beyond the limit" : $port}] after $stages"
      }
    }
    set problems {}
    if {![llength $own]} { lappend problems "never reaches $expected" }
    if {[llength $own] && [lsort -unique $own] ne $required_stages} {
      lappend problems "reaches $expected after [join [lsort -unique -integer $own] { and }] stages"
    }
    if {[llength $others]} { lappend problems "also reaches [join $others {, }]" }
    if {[llength $foreign]} { lappend problems "stage [lindex $foreign 0] is not on clk_dec" }
    if {[llength $problems]} {
      puts "FAIL [$bterm getName]: [join $problems {; }]"
      incr group_failures
    }
    incr group_bits
  }
  if {!$group_bits} {
    puts "FAIL no input port matches $input"
    incr group_failures
  }
  set result [expr {$group_failures ? "FAIL ($group_failures bits)" : "PASS, $required_stages stages on every bit"}]
  puts [format "%-14s %-14s %5d  %s" $input $output $group_bits $result]
  incr failures $group_failures
  incr bits $group_bits
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "check_passthrough: $verdict ($bits bits, $failures failed)"
exit [expr {$failures ? 1 : 0}]
