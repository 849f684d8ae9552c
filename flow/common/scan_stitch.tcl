# Scan chains stitched by location, at either level

proc pin_centre {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "[$bterm getName] has no pin shape"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flip-flop that samples an input port directly may be a synchronizer's
# first stage, which must not sit at either end of a chain.
proc samples_port {flop} {
  set net [[$flop findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]]}]
}

# Cells that drove a port before it was rewired, while they drive nothing
# else: buffers back to a tie cell
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Order of one chain's flip-flops. The chain snakes through narrow columns,
# out from its pins on every other column going north and back on the rest
# going south, so that it starts and ends near its pins.
proc snake_order {flops pin_x column_width} {
  set xs [lmap flop $flops {lindex [inst_centre $flop] 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set width [expr {max(1, $east - $west)}]
  set columns [expr {2 * max(1, int(round($width / $column_width / 2.0)))}]
  set step [expr {double($width) / $columns}]
  set from_east [expr {abs($pin_x - $east) < abs($pin_x - $west)}]

  for {set column 0} {$column < $columns} {incr column} {
    set members($column) {}
  }
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set column [expr {min($columns - 1, int(($x - $west) / $step))}]
    if {$from_east} {
      set column [expr {$columns - 1 - $column}]
    }
    lappend members($column) [list $y $flop]
  }

  set visits {}
  for {set column 0} {$column < $columns} {incr column 2} {
    lappend visits $column
  }
  for {set column [expr {$columns - 1}]} {$column > 0} {incr column -2} {
    lappend visits $column
  }
  set order {}
  set north 1
  foreach column $visits {
    set sorted [lsort -real -index 0 [expr {$north ? "-increasing" : "-decreasing"}] $members($column)]
    lappend order {*}[lmap pair $sorted {lindex $pair 1}]
    set north [expr {!$north}]
  }
  return $order
}

# Moves a flip-flop that samples a port inward from each end of the chain
proc clear_chain_ends {order} {
  set last [expr {[llength $order] - 1}]
  foreach {end inward} [list 0 1 $last -1] {
    set index $end
    while {[samples_port [lindex $order $index]] && $index + $inward >= 0 && $index + $inward <= $last} {
      incr index $inward
    }
    if {$index != $end} {
      set moved [lindex $order $end]
      lset order $end [lindex $order $index]
      lset order $index $moved
    }
  }
  return $order
}

# chains: scan_in and scan_out port names in pairs. The scan flip-flops
# are split into vertical strips of equal count, one a chain. ASAP7's scan
# flip-flop has QN alone, so each SI reads the QN before it and the chain
# inverts at every stage.
proc stitch_scan_chains {chains flop_pattern column_width} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $flop_pattern [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [inst_centre $inst] 0] $inst]
    }
  }
  set flops [lmap pair [lsort -integer -index 0 $flops] {lindex $pair 1}]
  set count [expr {[llength $chains] / 2}]
  if {[llength $flops] < 2 * $count} {
    error "[llength $flops] scan flip-flops are too few for $count chains"
  }

  # Strips west to east, chains by their pins' x
  set ordered_chains {}
  foreach {scan_in scan_out} $chains {
    lappend ordered_chains [list $scan_in $scan_out [lindex [pin_centre [$block findBTerm $scan_in]] 0]]
  }
  set ordered_chains [lsort -integer -index 2 $ordered_chains]
  set start 0
  set index 0
  foreach chain $ordered_chains {
    lassign $chain scan_in scan_out pin_x
    incr index
    set end [expr {$index * [llength $flops] / $count}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set order [clear_chain_ends [snake_order $strip $pin_x [expr {$column_width * $dbu}]]]

    # scan_in into the first SI, each QN into the next SI
    set input [[$block findBTerm $scan_in] getNet]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $input
      set input [[$flop findITerm QN] getNet]
    }

    # The last QN to scan_out, in place of the tie that the RTL left
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    $port disconnect
    $port connect $input
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }

    lassign [inst_centre [lindex $order 0]] x0 y0
    lassign [inst_centre [lindex $order end]] x1 y1
    puts [format "chain %s to %s: %d flip-flops, first at (%.1f %.1f), last at (%.1f %.1f) um" \
      $scan_in $scan_out [llength $order] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}

# Every clock gate's test enable must come from scan_en, through buffers
# at most
proc check_gate_enables {gate_pattern enable_pin} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set loose {}
  foreach inst [$block getInsts] {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm $enable_pin] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set net "NULL"
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    error "clock gates whose test enable is not scan_en: [lrange $loose 0 4]"
  }
}
