# SRAM PIN DRIVERS
# The macro's address and mask pins allow 0.04 ns from 10 to 90%, which is 0.030 ns on the cells' 20 to
# 80% scale. At ss only clkinv_16 reaches it, fed by inv_16 and buf_4 and within about 20 um of the pin
# (run 13). Each driven pin gets that chain of its own.
set sram_driver_chain {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16}
set sram_driver_roles {buffer inverter driver}
set sram_driver_reach 20.0                 ;# um from the last inverter's output to the pin
set sram_driver_pins {addr0 addr1 wmask0}

# Output pin of an instance, or the driver pin of a net
proc sram_output {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Edge of the macro that carries a pin
proc sram_pin_side {iterm} {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  if {[$pin xMin] == [$box xMin]} { return west }
  if {[$pin xMax] == [$box xMax]} { return east }
  if {[$pin yMin] == [$box yMin]} { return south }
  return north
}

proc sram_pin_point {iterm} {
  set pin [$iterm getBBox]
  return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}

# Offset of a cell's output pin from its origin, for each row orientation
proc sram_output_offsets {inst} {
  set offsets {}
  foreach orient {R0 MX} {
    $inst setOrient $orient
    $inst setLocation 0 0
    lassign [[sram_output $inst] getAvgXY] ok x y
    dict set offsets $orient [list $x $y]
  }
  return $offsets
}

# Fixed cells of every row height, as x intervals in database units
proc sram_row_occupancy {block} {
  set taken {}
  foreach row [$block getRows] { dict set taken [[$row getBBox] yMin] {} }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    if {[dict exists $taken [$box yMin]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

# Free site on the pin's side of the macro that brings the cell's output closest to (x, y), as
# {distance x y orient}, or an empty list when none lies within window
proc sram_driver_slot {block macro side inst x y window} {
  set box [$macro getBBox]
  set width [[$inst getMaster] getWidth]
  set offsets [sram_output_offsets $inst]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set orient [$row getOrient]
    lassign [dict get $offsets $orient] offset_x offset_y
    if {abs($row_y + $offset_y - $y) > $window} continue
    set x0 [$row_box xMin]
    set x1 [expr {[$row_box xMax] - $width}]
    switch $side {
      west { set x1 [expr {min($x1, [$box xMin] - $width)}] }
      east { set x0 [expr {max($x0, [$box xMax])}] }
      south { if {[$row_box yMax] > [$box yMin]} continue }
      north { if {$row_y < [$box yMax]} continue }
    }
    set step [[$row getSite] getWidth]
    set first [expr {[$row_box xMin] + (($x0 - [$row_box xMin] + $step - 1) / $step) * $step}]
    if {$first > $x1} continue
    set ideal [expr {min($x1, max($first, $x - $offset_x))}]
    set ideal [expr {$first + (($ideal - $first) / $step) * $step}]

    # Walk outward from the ideal site to the first one clear of fixed cells
    for {set k 0} {$k * $step <= $window} {incr k} {
      set found 0
      foreach candidate [list [expr {$ideal - $k * $step}] [expr {$ideal + $k * $step}]] {
        if {$candidate < $first || $candidate > $x1} continue
        set clear 1
        foreach interval [dict get $::sram_taken $row_y] {
          if {$candidate < [lindex $interval 1] && [lindex $interval 0] < $candidate + $width} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set distance [expr {abs($candidate + $offset_x - $x) + abs($row_y + $offset_y - $y)}]
        if {$distance <= $window && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $candidate $row_y $orient]
        }
        set found 1
        break
      }
      if {$found} break
    }
  }
  return $best
}

proc sram_place {inst slot} {
  lassign $slot distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::sram_taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

# Gives every driven SRAM address and mask pin a driver chain of its own beside it, and returns
# {pin action driver distance} for each pin. The cells stand FIRM on sites clear of fixed cells, so the
# caller's legalization moves their neighbours instead. A pin whose net the chain's last cell already
# drives within reach is left alone, so a second call adds nothing.
proc drive_sram_pins {{report_file ""}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters {}
  foreach name $::sram_driver_chain {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "sram_drivers: no master $name" }
    lappend masters $master
  }
  set last_master [lindex $masters end]
  set reach [dbu $::sram_driver_reach]
  set ::sram_taken [sram_row_occupancy $block]

  # PINS
  # Tied pins are left out
  set pins {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::macro_master} continue
    foreach iterm [$macro getITerms] {
      if {![regexp {^(\w+)\[\d+\]$} [[$iterm getMTerm] getName] -> bus] || $bus ni $::sram_driver_pins} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set source [sram_output $net]
      if {$source eq "NULL"} { error "sram_drivers: nothing drives [$macro getName]/[[$iterm getMTerm] getName]" }
      if {[string match *__conb_* [[[$source getInst] getMaster] getName]]} continue
      lappend pins $iterm
    }
  }
  if {![llength $pins]} { error "sram_drivers: no driven address or mask pin on any $::macro_master" }

  # LAST CELLS
  # Every pin's last cell is placed before the rest of any chain, which would otherwise take sites that
  # a neighbouring pin needs within reach
  set rows {}
  set new_chains {}
  foreach iterm $pins {
    set macro [$iterm getInst]
    set pin_name [$macro getName]/[[$iterm getMTerm] getName]
    set side [sram_pin_side $iterm]
    lassign [sram_pin_point $iterm] x y
    set net [$iterm getNet]
    set source [sram_output $net]
    set driver [$source getInst]
    if {[$driver getMaster] eq $last_master && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
      lassign [$source getAvgXY] ok driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance <= $reach} {
        lappend rows [list $pin_name kept [$driver getName] $distance]
        continue
      }
      if {[string match sram_drive_* [$driver getName]]} {
        $driver setPlacementStatus PLACED
        set slot [sram_driver_slot $block $macro $side $driver $x $y $reach]
        if {$slot eq ""} { error "sram_drivers: no free site within reach of $pin_name" }
        sram_place $driver $slot
        lappend rows [list $pin_name moved [$driver getName] [lindex $slot 0]]
        continue
      }
    }

    regsub -all {[^A-Za-z0-9]+} $pin_name _ base
    set base sram_drive_[string trim $base _]
    set last [odb::dbInst_create $block $last_master ${base}_driver]
    set slot [sram_driver_slot $block $macro $side $last $x $y $reach]
    # A pin with no free site within reach still gets its chain, at the nearest site, and is reported
    if {$slot eq ""} { set slot [sram_driver_slot $block $macro $side $last $x $y [expr {4 * $reach}]] }
    if {$slot eq ""} { error "sram_drivers: no free site beside $pin_name" }
    sram_place $last $slot
    lappend new_chains [list $iterm $base $last $side]
    lappend rows [list $pin_name inserted [$last getName] [lindex $slot 0]]
  }

  # CHAINS
  # Each earlier cell takes the free site nearest the input of the cell that it drives
  foreach entry $new_chains {
    lassign $entry iterm base last side
    set macro [$iterm getInst]
    set net [$iterm getNet]
    $iterm disconnect
    set cells {}
    foreach master [lrange $masters 0 end-1] role [lrange $::sram_driver_roles 0 end-1] {
      lappend cells [odb::dbInst_create $block $master ${base}_$role]
    }
    lappend cells $last
    set input $net
    set links {}
    foreach cell $cells role $::sram_driver_roles {
      [$cell findITerm A] connect $input
      set input [odb::dbNet_create $block ${base}_${role}_out]
      [sram_output $cell] connect $input
      lappend links $input
    }
    $iterm connect $input

    set next $last
    foreach cell [lreverse [lrange $cells 0 end-1]] {
      lassign [[$next findITerm A] getAvgXY] ok x y
      set slot [sram_driver_slot $block $macro $side $cell $x $y [expr {4 * $reach}]]
      if {$slot eq ""} { error "sram_drivers: no free site for [$cell getName]" }
      sram_place $cell $slot
      set next $cell
    }

    # Repair must neither resize the inverters nor buffer the chain's nets. The buffer stays free: with a
    # dont_touch load on its input net, repair_design stopped with RSZ-3006. global_connect skips a
    # dont_touch cell, so the supply pins are tied here first.
    foreach cell $cells {
      foreach {pin supply} {VPWR VDD VPB VDD VGND VSS VNB VSS} { [$cell findITerm $pin] connect [$block findNet $supply] }
    }
    foreach object [concat [lrange $cells 1 end] $links] { $object setDoNotTouch 1 }
  }

  # REPORT
  set lines {}
  set beyond 0
  foreach row $rows {
    lassign $row pin_name action driver distance
    set note ""
    if {$distance > $reach} {
      set note " beyond reach"
      incr beyond
    }
    lappend lines [format "%-28s %-8s %-46s %6.1f um%s" $pin_name $action $driver [microns $distance] $note]
  }
  lappend lines [format "%d pins: %d inserted, %d kept, %d moved, %d beyond %.0f um" [llength $rows] \
    [llength [lsearch -all -index 1 $rows inserted]] [llength [lsearch -all -index 1 $rows kept]] \
    [llength [lsearch -all -index 1 $rows moved]] $beyond $::sram_driver_reach]
  foreach line $lines { puts "sram_drivers: $line" }
  if {$report_file ne ""} {
    set file [open $report_file w]
    puts $file [join $lines \n]
    close $file
  }
  return $rows
}
