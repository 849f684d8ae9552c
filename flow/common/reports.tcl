# Stage reports

proc report_file {name} {
  return $::results/reports/$name
}

# Logic cells by threshold voltage, from the master's name
proc vt_counts {} {
  set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
      dict incr counts [dict get {R RVT L LVT SL SLVT} $tag]
    } else {
      dict incr counts other
    }
  }
  return $counts
}

# Stop the flow before a database with too many SLVT cells is saved
proc check_slvt_share {limit} {
  set counts [vt_counts]
  set total 0
  dict for {vt count} $counts {
    incr total $count
  }
  set share [expr {$total ? double([dict get $counts SLVT]) / $total : 0.0}]
  puts [format "Vt: RVT %d LVT %d SLVT %d other %d, SLVT %.1f%%" \
    [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] \
    [dict get $counts other] [expr {100.0 * $share}]]
  if {$share > $limit} {
    error [format "SLVT is %.1f%% of the cells, over the flow's limit of %.0f%%" \
      [expr {100.0 * $share}] [expr {100.0 * $limit}]]
  }
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$cell_area / $core_area}]
}

proc report_stage {name} {
  set path [report_file $name.rpt]
  set channel [open $path w]
  puts $channel [format "utilization %.3f" [core_utilization]]
  puts $channel "cells [llength [[ord::get_db_block] getInsts]]"
  dict for {vt count} [vt_counts] {
    puts $channel "cells_$vt $count"
  }
  close $channel
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    -digits 1 > [report_file $name.max.rpt]
  report_worst_slack -max -digits 1 > [report_file $name.wns.rpt]
  report_tns -digits 1 > [report_file $name.tns.rpt]
  report_worst_paths $name 20
}

# Gaps in the constraints stop the flow: unconstrained endpoints, unclocked
# registers, and constraints that match nothing
proc check_constraints {name} {
  # Time the design first, so that the notes of the timing update go to the
  # log and not into the reports below
  report_worst_slack -max -digits 1

  set gaps {}
  foreach {option kind text} {
    -unconstrained_endpoints unconstrained "unconstrained endpoints"
    -no_clock unclocked "unclocked registers"
  } {
    set path [report_file $name.$kind.rpt]
    check_setup -verbose $option > $path
    set channel [open $path]
    set found [string trim [read $channel]]
    close $channel
    if {$found ne ""} {
      puts $found
      lappend gaps "$text, see $path"
    }
  }

  # The tool's warnings while reading the constraints tell what matched nothing
  if {![llength [info procs ::hook_unmatched_constraints]]} {
    error "the tool hooks cannot tell which constraints match nothing"
  }
  set unmatched [::hook_unmatched_constraints $::sdc_messages]
  set path [report_file $name.unmatched.rpt]
  set channel [open $path w]
  puts -nonewline $channel [join $unmatched \n]
  close $channel
  if {[llength $unmatched]} {
    puts [join $unmatched \n]
    lappend gaps "constraints that match nothing, see $path"
  }

  if {[llength $gaps]} {
    error "gaps in the constraints: [join $gaps {; }]"
  }
}

# Worst setup paths with their logic depth (cells between the ends)
proc report_worst_paths {name count} {
  set channel [open [report_file $name.paths.rpt] w]
  puts $channel [format "%-8s %-5s %-64s %s" slack_ps depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set pins [lreverse [[$path_end path] pins]]
    while {[llength $pins] > 1 && [sta::is_clock [lindex $pins 0]]} {
      set pins [lrange $pins 1 end]
    }
    set cells {}
    foreach pin $pins {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne ""} {
        lappend cells [get_full_name $inst]
      }
    }
    set start [lindex $pins 0]
    set start_name [expr {[llength $cells] ? [lindex $cells 0] : [get_full_name $start]}]
    set depth [expr {[llength [lsort -unique $cells]] - 2}]
    puts $channel [format "%-8.1f %-5d %-64s %s" [expr {[$path_end slack] * 1e12}] \
      $depth $start_name [get_full_name [lindex $pins end]]]
  }
  close $channel
}

# Worst setup and hold slack at each corner loaded
proc report_corner_slack {name corners} {
  set channel [open [report_file $name.corners.rpt] w]
  puts $channel [format "%-6s %10s %10s" corner setup_ps hold_ps]
  foreach corner $corners {
    set slacks {}
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
      lappend slacks [expr {$path_end eq "" ? "none" : [format %.1f [expr {[$path_end slack] * 1e12}]]}]
    }
    puts $channel [format "%-6s %10s %10s" $corner {*}$slacks]
  }
  close $channel
}

# The router's checker run afresh on the routed database
proc router_markers {path} {
  drt::check_drc -output_file $path
  set channel [open $path]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Parasitics of the routed wires for every corner loaded, kept as SPEF
proc read_extracted {spef} {
  extract_parasitics -ext_model_file [extraction_rules]
  write_spef $spef
  read_spef $spef
}

# Routed stage: timing on extracted wires, the router's markers, wire length
proc report_routed {name corners markers} {
  set faults [check_wiring]
  read_extracted $::results/$name.spef
  report_stage $name
  report_corner_slack $name $corners
  set channel [open [report_file $name.route.rpt] w]
  puts $channel "router_markers $markers"
  puts $channel "wiring_faults $faults"
  close $channel
}
