# Top level final database, after an ECO round on the routed wires

source flow/common/setup.tcl
source $level_dir/macros.tcl
source $level_dir/clock.tcl

load_stage 5_2_route $repair_corners $all_vts

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_top_constraints_after_tree
freeze_clock_tree

# Input ports that the repairs left meeting logic get their buffer back,
# since every switching port needs a cell of its own
set block [ord::get_db_block]
set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare [$bterm getNet]
      break
    }
  }
}
set port_buffer_cell BUFx2_ASAP7_75t_R
if {[llength $bare]} {
  remove_fillers
  global_route -start_incremental
  foreach net $bare {
    puts "port [[lindex [$net getBTerms] 0] getName] gets its buffer back"
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer -net_name port_net
  }
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
}

# Pins over their library's slew or load limit at a corner loaded, as the
# layout tool's timing reads them, from its report of violators, which is
# read line by line: a line of no known form stops the stage
proc limit_faults {path} {
  report_check_types -max_slew -max_capacitance -violators > $path
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*$} $line] || [regexp {^(max slew|max capacitance)$} $line]
        || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "limit faults: a line of $path is of no known form: $line"
  }
  return [lsort -unique $pins]
}

# ECO on the routed wires for pins over their limits: on each net, a buffer
# at the middle of the loads over their limit drives them (or, where only
# the driver is over its limit, the half of the loads farthest from it);
# the changed nets are routed again. With toward_driver, the buffer stands
# halfway from the net's driver to that middle instead, which splits a long
# wire where the loads over their limit are few and far from the driver.
# Returns the number of nets mended.
proc mend_limit_faults {report cell {toward_driver 0}} {
  set pins [limit_faults $report]
  if {![llength $pins]} {
    return 0
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set loads_of {}
  foreach name $pins {
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[get_property $pin direction] eq "output"} {
      dict lappend drivers_over $net $name
    } else {
      dict lappend loads_of $net $name
    }
  }
  if {[info exists drivers_over]} {
    foreach net [dict keys $drivers_over] {
      if {[dict exists $loads_of $net]} {
        continue
      }
      set driver [lindex [dict get $drivers_over $net] 0]
      set at [pin_place $driver]
      set loads {}
      foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set place [pin_place [get_full_name $pin]]
        lappend loads [list [expr {hypot([lindex $place 0] - [lindex $at 0], [lindex $place 1] - [lindex $at 1])}] \
                         [get_full_name $pin]]
      }
      set loads [lsort -real -decreasing -index 0 $loads]
      set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
      dict set loads_of $net [lmap load $far {lindex $load 1}]
    }
  }
  remove_fillers
  global_route -start_incremental
  foreach net [dict keys $loads_of] {
    set loads [dict get $loads_of $net]
    set x 0.0
    set y 0.0
    foreach load $loads {
      set place [pin_place $load]
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    if {$toward_driver} {
      set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
      if {[llength $driver] == 1} {
        set at [pin_place [get_full_name $driver]]
        set x [expr {([lindex $at 0] + $x) / 2.0}]
        set y [expr {([lindex $at 1] + $y) / 2.0}]
      }
    }
    puts [format "limit fault: net %s, buffer %s at %.1f %.1f um before %s" $net $cell $x $y [join $loads]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name limit_buffer -net_name limit_net
  }
  detailed_placement
  global_route -end_incremental
  filler_placement $::fill_cells
  global_connect
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -output_drc [report_file 6_final.drc_limits.rpt]
  return [dict size $loads_of]
}

# Place of a pin's instance, in microns
proc pin_place {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
  set box [$inst getBBox]
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Markers that the route left are cleared first, since shorts stop the
# extraction
set markers [router_markers [report_file 5_2_route.drc_check.rpt]]
if {$markers > 0 || [llength $bare]} {
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [report_file 6_final.drc_first.rpt]
  set markers [router_markers [report_file 6_final.drc_first_check.rpt]]
}
read_extracted $results/6_final.spef

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d router markers" $setup $hold $markers]

if {$setup < $setup_margin / 2.0 || $hold < $routed_hold_margin || $markers > 0} {
  if {![run_hook repair_routed]} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
      -output_drc [report_file 6_final.drc.rpt]
  }
  check_placement
  check_slvt_share $slvt_stop
  set markers [router_markers [report_file 6_final.drc_check.rpt]]
  read_extracted $results/6_final.spef
}

# Pins that the routed wires took over their limits, which the repair above
# leaves to this ECO, and the faults left after it
if {[mend_limit_faults [report_file 6_final.limits.rpt] $limit_buffer_cell] > 0} {
  check_placement
  set markers [router_markers [report_file 6_final.drc_check.rpt]]
  read_extracted $results/6_final.spef
  set left [llength [limit_faults [report_file 6_final.limits_left.rpt]]]
  puts [format "after the limit ECO: setup %.1f ps, hold %.1f ps, %d router markers, %d pins over their limits" \
          [sta::worst_slack -max] [sta::worst_slack -min] $markers $left]

  # A second round for the pins that the first left over their limits, such
  # as the input of a first round's buffer at the far end of a long wire,
  # with each buffer halfway from the net's driver
  if {$left > 0 && [mend_limit_faults [report_file 6_final.limits_2.rpt] $limit_buffer_cell 1] > 0} {
    check_placement
    set markers [router_markers [report_file 6_final.drc_check.rpt]]
    read_extracted $results/6_final.spef
    set left [llength [limit_faults [report_file 6_final.limits_left_2.rpt]]]
    puts [format "after the second limit ECO: setup %.1f ps, hold %.1f ps, %d router markers, %d pins over their limits" \
            [sta::worst_slack -max] [sta::worst_slack -min] $markers $left]
  }
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file [report_file 6_final.antenna.rpt]

save_stage 6_final
report_routed 6_final $repair_corners $markers
report_clock_balance 6_final $repair_corners
