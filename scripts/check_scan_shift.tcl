source [file join [file dirname [info script]] .. flow common.tcl]

set netlist [file normalize $::env(SCAN_NETLIST)]
set work [file normalize $::env(SCAN_WORK)]
set sram_model [file normalize tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v]
set cell_models $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
set sim_timeout 3600                       ;# seconds for the whole shift run
file mkdir $work

read_views
foreach lib [concat $slow_libs [list $macro_lib]] { read_liberty $lib }
read_verilog $netlist
link_design pcc
set block [ord::get_db_block]

# CELL CLASSES
proc buffer_kind {master} {
  set name [$master getName]
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $name]} { return inverter }
  if {[regexp {__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $name]} { return buffer }
  return ""
}

proc is_latch {master} {
  return [regexp {__dl[xr][tb][pn]_\d+$} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Verilog name of an instance read back from a netlist
proc verilog_name {inst} {
  return "\\[string map {\\[ \[ \\] \] \\. .} [$inst getName]] "
}

# SCAN PATH
# Chain elements and scan outputs that a net reaches through buffers and inverters, as {kind object inverted}
proc scan_sinks {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [is_latch $master])} {
        lappend found [list element $inst $inverted]
        continue
      }
      set kind [buffer_kind $master]
      if {$kind ne ""} {
        lappend pending [list [output_net $inst] [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

# CHAIN TRACE
set ins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^scan_in_([a-z]+)(?:\[(\d+)\])?$} [$bterm getName] -> domain bit]} continue
  lappend ins [list $domain [expr {$bit eq "" ? 0 : $bit}] $bterm]
}
set ins [lsort -integer -index 1 $ins]
set ins [lsort -index 0 $ins]

set failures {}
set chains {}
set chained {}
foreach entry $ins {
  set bterm [lindex $entry 2]
  set in_name [$bterm getName]
  set out_name [string map {scan_in scan_out} $in_name]
  set elements {}
  set net [$bterm getNet]
  set inverted 0
  set flops 0
  set broken ""
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set broken "[llength $sinks] scan loads on net [expr {$net eq "NULL" ? "(none)" : [$net getName]}]"
      break
    }
    lassign [lindex $sinks 0] kind object step
    set inverted [expr {$inverted ^ $step}]
    if {$kind eq "port"} {
      if {[$object getName] ne $out_name} { set broken "reaches [$object getName]" }
      break
    }
    if {[dict exists $chained [$object getName]]} {
      set broken "[$object getName] is reached twice"
      break
    }
    dict set chained [$object getName] $in_name
    if {[is_latch [$object getMaster]]} {
      lappend elements [list $object latch [expr {max($flops - 1, 0)}] $inverted]
    } else {
      lappend elements [list $object flop $flops $inverted]
      incr flops
    }
    set net [[$object findITerm Q] getNet]
  }
  if {$broken ne "" || $flops == 0} {
    lappend failures "$in_name: chain broken after [llength $elements] elements, $broken"
  }
  lappend chains [list $in_name $out_name $flops $inverted $elements]
}

# A net and an instance of one name are legal in the database but not in one Verilog scope
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes [$net getName] }
}
if {[llength $clashes]} {
  lappend failures "[llength $clashes] nets share their name with an instance, which Verilog rejects, first [lindex $clashes 0]"
}

set expected [expr {$scan_core_chains + $scan_dec_chains}]
if {[llength $chains] != $expected} {
  lappend failures "[llength $chains] scan inputs, $expected expected"
}

set unchained {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} { lappend unchained [$inst getName] }
}
if {[llength $unchained]} {
  lappend failures "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}

# CHAIN RECORD
# The flow's record of the chains it stitched, when given, must list the same elements in the same order
set record_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : ""}]
if {$record_file ne ""} {
  set record {}
  set current ""
  set handle [open $record_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\S+) (\S+) (\d+)$} $line -> current]} {
      dict set record $current {}
    } elseif {$current ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend record $current [string map {\\ ""} $name]
    } else {
      lappend failures "$record_file: unread line '$line'"
      break
    }
  }
  close $handle
  foreach chain $chains {
    lassign $chain in_name out_name flops inverted elements
    set traced {}
    foreach element $elements { lappend traced [string map {\\ ""} [[lindex $element 0] getName]] }
    if {![dict exists $record $in_name]} {
      lappend failures "$in_name: not in $record_file"
      continue
    }
    set listed [dict get $record $in_name]
    for {set position 0} {$position < max([llength $traced], [llength $listed])} {incr position} {
      if {[lindex $traced $position] ne [lindex $listed $position]} {
        lappend failures "$in_name: element $position is '[lindex $traced $position]' in the netlist and\
          '[lindex $listed $position]' in $record_file"
        break
      }
    }
  }
  if {[dict size $record] != [llength $chains]} {
    lappend failures "$record_file lists [dict size $record] chains, the netlist has [llength $chains]"
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  puts "check_scan_shift: FAIL (netlist structure)"
  exit 1
}

# PATTERN
set longest 0
foreach chain $chains { set longest [expr {max($longest, [lindex $chain 2])}] }
set load [expr {$longest + 8}]
set cycles [expr {$load + $longest + 8}]
set count [llength $chains]
expr {srand(20260)}
set pattern_file $work/scan_shift_pattern.mem
set handle [open $pattern_file w]
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
  set word ""
  for {set chain 0} {$chain < $count} {incr chain} { append word [expr {rand() < 0.5 ? 0 : 1}] }
  puts $handle $word
}
close $handle

# TESTBENCH
set index 0
set chain_of {}
foreach chain $chains {
  dict set chain_of [lindex $chain 0] $index
  dict set chain_of [lindex $chain 1] $index
  incr index
}

proc port_bits {block direction} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne $direction} continue
    if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
      if {![dict exists $ports $base] || [dict get $ports $base] < $bit} { dict set ports $base $bit }
    } else {
      dict set ports [$bterm getName] -1
    }
  }
  return $ports
}

set tie_high {scan_en test_mode rst_core_n rst_dec_n}
set clocks {clk_core clk_dec}
set declarations {}
set connections {}
dict for {name msb} [port_bits $block INPUT] {
  if {$name in $clocks} {
    lappend connections "    .${name}(clock)"
  } elseif {$name in $tie_high} {
    lappend connections "    .${name}(1'b1)"
  } elseif {$msb < 0} {
    lappend connections "    .${name}([expr {[dict exists $chain_of $name] ? "scan_in\[[dict get $chain_of $name]\]" : "1'b0"}])"
  } else {
    set bits {}
    for {set bit $msb} {$bit >= 0} {incr bit -1} {
      set key $name\[$bit\]
      lappend bits [expr {[dict exists $chain_of $key] ? "scan_in\[[dict get $chain_of $key]\]" : "1'b0"}]
    }
    lappend connections "    .${name}\({[join $bits {, }]}\)"
  }
}
dict for {name msb} [port_bits $block OUTPUT] {
  if {$msb < 0} {
    lappend declarations "  wire port_$name;"
    if {[dict exists $chain_of $name]} { lappend declarations "  assign scan_out\[[dict get $chain_of $name]\] = port_$name;" }
  } else {
    lappend declarations "  wire \[$msb:0\] port_$name;"
    for {set bit 0} {$bit <= $msb} {incr bit} {
      set key $name\[$bit\]
      if {[dict exists $chain_of $key]} {
        lappend declarations "  assign scan_out\[[dict get $chain_of $key]\] = port_$name\[$bit\];"
      }
    }
  }
  lappend connections "    .${name}\(port_$name\)"
}

set setup {}
set state_checks {}
set index 0
foreach chain $chains {
  lassign $chain in_name out_name flops inverted elements
  lappend setup "    length\[$index\] = $flops;" "    invert\[$index\] = 1'b$inverted;"
  foreach element $elements {
    lassign $element inst kind position parity
    set name [verilog_name $inst]
    set plain [string map {\\ ""} [$inst getName]]
    lappend state_checks \
      "    if (dut.$name.Q !== (pattern\[LOAD - 1 - $position\]\[$index\] ^ 1'b$parity)) begin" \
      "      if (state_errors\[$index\] == 0) \$display(\"first wrong state %0d $plain\", $index);" \
      "      state_errors\[$index\] = state_errors\[$index\] + 1;" \
      "    end"
  }
  incr index
}

set testbench $work/scan_shift_tb.v
set handle [open $testbench w]
puts $handle "`timescale 1ns / 1ps
module scan_shift_tb;
  localparam CHAINS = $count;
  localparam CYCLES = $cycles;
  localparam LOAD = $load;

  reg clock = 1'b0;
  reg \[CHAINS-1:0\] scan_in = {CHAINS{1'b0}};
  wire \[CHAINS-1:0\] scan_out;
  reg \[CHAINS-1:0\] pattern \[0:CYCLES-1\];
  reg \[CHAINS-1:0\] observed \[0:CYCLES-1\];
  integer length \[0:CHAINS-1\];
  reg invert \[0:CHAINS-1\];
  integer shift_errors \[0:CHAINS-1\];
  integer state_errors \[0:CHAINS-1\];
  integer measured;
  integer cycle;
  integer chain;
  integer delay;
  integer step;
  reg match;

[join $declarations \n]

  pcc dut (
[join $connections ,\n]
  );

  task check_state;
  begin
[join $state_checks \n]
  end
  endtask

  initial begin
    \$readmemb(\"$pattern_file\", pattern);
[join $setup \n]
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      shift_errors\[chain\] = 0;
      state_errors\[chain\] = 0;
    end

    // SHIFT
    // Outputs are sampled and inputs driven 10 ns after the falling edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #10;
      observed\[cycle\] = scan_out;
      scan_in = pattern\[cycle\];
      #15 clock = 1'b1;
      #25 clock = 1'b0;
      if (cycle == LOAD - 1) begin
        #1 check_state;
      end
    end

    // COMPARE
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = length\[chain\]; cycle < CYCLES; cycle = cycle + 1) begin
        if (observed\[cycle\]\[chain\] !== (pattern\[cycle - length\[chain\]\]\[chain\] ^ invert\[chain\]))
          shift_errors\[chain\] = shift_errors\[chain\] + 1;
      end
      measured = length\[chain\];
      if (shift_errors\[chain\] != 0) begin
        measured = -1;
        for (delay = 1; delay < CYCLES - 16 && measured < 0; delay = delay + 1) begin
          match = 1'b1;
          for (step = delay; step < CYCLES && match; step = step + 1) begin
            if (observed\[step\]\[chain\] !== (pattern\[step - delay\]\[chain\] ^ invert\[chain\])) match = 1'b0;
          end
          if (match) measured = delay;
        end
      end
      \$display(\"result %0d shift_errors %0d state_errors %0d measured %0d\", chain, shift_errors\[chain\],
               state_errors\[chain\], measured);
    end
    \$display(\"scan_shift_tb: done\");
    \$finish;
  end

endmodule"
close $handle

# SIMULATION
# The kit's flop models take UNIT_DELAY on their outputs. Without it a flop behind a clock gate or a
# clock buffer sees its clock a delta later than its scan source and would take the new bit.
set binary $work/scan_shift.vvp
set log $work/scan_shift_sim.log
if {[catch {exec iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o $binary $testbench $netlist \
              $sram_model $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v >& $work/scan_shift_compile.log} message]} {
  puts [exec tail -n 20 $work/scan_shift_compile.log]
  puts "FAIL iverilog: $message"
  puts "check_scan_shift: FAIL (compile)"
  exit 1
}
if {[catch {exec timeout $sim_timeout vvp -n $binary >& $log} message]} {
  puts [exec tail -n 20 $log]
  puts "FAIL vvp: $message"
  puts "check_scan_shift: FAIL (simulation)"
  exit 1
}

# RESULTS
set results {}
set handle [open $log]
while {[gets $handle line] >= 0} {
  if {[regexp {^result (\d+) shift_errors (\d+) state_errors (\d+) measured (-?\d+)$} $line -> chain shift state measured]} {
    dict set results $chain [list $shift $state $measured]
  } elseif {[regexp {^first wrong state (\d+) (\S+)$} $line -> chain inst]} {
    dict set first_wrong $chain $inst
  } elseif {[regexp {^scan_shift_tb: done$} $line]} {
    set done 1
  }
}
close $handle

if {![info exists done] || [dict size $results] != [llength $chains]} {
  puts "FAIL simulation log $log is incomplete"
  puts "check_scan_shift: FAIL (simulation)"
  exit 1
}

puts [format "%-18s %7s %8s %7s %7s  %s" chain length lockups shift state result]
set failed 0
set total_flops 0
set total_latches 0
set index 0
foreach chain $chains {
  lassign $chain in_name out_name flops inverted elements
  lassign [dict get $results $index] shift state measured
  set latches 0
  foreach element $elements { if {[lindex $element 1] eq "latch"} { incr latches } }
  set ok [expr {$shift == 0 && $state == 0 && $measured == $flops}]
  if {!$ok} { incr failed }
  set note ""
  if {$measured != $flops} {
    set note [expr {$measured < 0 ? " (no shift delay matches the output)" : " (output delayed by $measured cycles)"}]
  }
  if {[info exists first_wrong] && [dict exists $first_wrong $index]} {
    append note " (first wrong state at [dict get $first_wrong $index])"
  }
  puts [format "%-18s %7d %8d %7d %7d  %s%s" $in_name $flops $latches $shift $state [expr {$ok ? "PASS" : "FAIL"}] $note]
  incr total_flops $flops
  incr total_latches $latches
  incr index
}
if {$record_file ne ""} { puts "every chain matches the order in $record_file" }
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "check_scan_shift: $verdict ([llength $chains] chains, $total_flops flops, $total_latches lockup latches,\
  $cycles shift cycles, $failed chains failed)"
exit [expr {$failed ? 1 : 0}]
