# Times at the tile's boundary cells, alone or in each copy flat, one corner a session

source flow/common/libraries.tcl

set side $::env(BUDGET_SIDE)
set corner $::env(BUDGET_CORNER)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set_thread_count $::env(THREADS)
file delete $::env(BUDGET_TABLE)

set inputs [list $tile_netlist $tile_spef]
if {$side eq "alone"} {
  set sdc $::env(TILE_SDC)
} else {
  set sdc $constraints/tfu_func.sdc
  set top_netlist $::env(TOP_NETLIST)
  set top_spef $::env(TOP_SPEF)
  lappend inputs $top_netlist $top_spef
}
foreach file [concat $inputs $sdc] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}

foreach lib [liberty_files $corner {LVT RVT SLVT}] {
  read_liberty $lib
}

# Parasitics ahead of the constraints on both sides, as in sign-off,
# because the port budgets take their reference register from the clock
# arrivals on the extracted wires
if {$side eq "alone"} {
  read_verilog $tile_netlist
  link_design tfu_tile
  read_spef $tile_spef
  set tiles [list ""]
} else {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design -hier tfu

  set channel [open $top_netlist]
  set matches [regexp -all -inline -line {^\s*tfu_tile\s+\\?(\S+)\s*\(} [read $channel]]
  close $channel
  set tiles [lsort -dictionary [lmap {match name} $matches {set name}]]
  if {[llength $tiles] != 8} {
    puts "FAIL [llength $tiles] tiles in $top_netlist, expected 8"
    exit 1
  }

  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set clock [lindex [all_clocks] 0]
set period [sta::time_sta_ui [$clock period]]

# Port budgets count from a reference register's clock arrival
if {![info exists ::outside] || [set at [lsearch -exact $::outside -reference_pin]] < 0} {
  puts "FAIL $sdc sets no reference register for its port budgets (outside)"
  exit 1
}
set reference [lindex $::outside $at+1]
set reference_late [get_property $reference arrival_max_rise]
set reference_early [get_property $reference arrival_min_rise]

# Mean clock arrival at the tile's registers, and flat at the top's own,
# midway between early and late. Clock gates and the SRAMs are no sinks.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
    continue
  }
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock [sta::find_pin [get_full_name $out]]}]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    continue
  }
  set group [expr {$side eq "alone" ? "" : "top"}]
  regexp {^(g_tile\[\d+\]\.u_tile)/} [get_full_name $pin] -> group
  lappend latencies($group) [expr {($early + $late) / 2.0}]
}
set groups [expr {$side eq "alone" ? $tiles : [concat top $tiles]}]
foreach group $groups {
  if {![info exists latencies($group)]} {
    puts "FAIL no register of [expr {$group eq "" ? "the tile" : $group}] has a clock arrival"
    exit 1
  }
  set mean($group) [expr {[tcl::mathop::+ {*}$latencies($group)] / [llength $latencies($group)]}]
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# Worst path through the pins in order, with the given edge at one of them
proc path_through {pins edged edge delay args} {
  set through {}
  foreach pin $pins {
    lappend through [expr {$pin eq $edged ? "-${edge}_through" : "-through"}] $pin
  }
  lindex [find_timing_paths {*}$through {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0
}

# Arrival, or required time, of a path at a pin
proc time_at {path pin kind} {
  foreach point [$path points] {
    if {[$point pin] eq $pin} {
      set at [ps [$point arrival]]
      if {$kind eq "required"} {
        set at [expr {$at + [ps [$path data_required_time]] - [ps [$path data_arrival_time]]}]
      }
      return $at
    }
  }
  return ""
}

proc name_in {tile pin} {
  set name [get_full_name $pin]
  expr {$tile eq "" ? $name : [string range $name [string length $tile/] end]}
}

set lines [list "# tile budgets $side at $corner in func mode" \
  "# tile netlist $tile_netlist" "# tile parasitics $tile_spef" "# constraints $sdc" \
  [format "# period %.3f" $period] \
  [format "# reference %s late %.3f early %.3f" [get_full_name $reference] $reference_late $reference_early]]
if {$side eq "flat"} {
  lappend lines "# top netlist $top_netlist" "# top parasitics $top_spef" [format "# mean top %.3f" $mean(top)]
}
foreach tile $tiles {
  lappend lines [format "# mean %s %.3f registers %d" [expr {$tile eq "" ? "alone" : $tile}] $mean($tile) \
                   [llength $latencies($tile)]]
}
lappend lines [join {copy port direction pin late_ps early_ps late_origin early_origin note} \t]

set clock_ports [lmap source [$clock sources] {get_full_name $source}]
set top_inputs {}
set top_outputs {}
if {$side eq "flat"} {
  set top_inputs [delete_from_list [all_inputs] [get_ports $clock_ports]]
  set top_outputs [all_outputs]
  set port_names [lsort -dictionary [lmap port [get_pins -of_objects [get_cells [lindex $tiles 0]]] {
    lindex [split [get_full_name $port] /] end
  }]]
} else {
  set port_names [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
}

foreach tile $tiles {
  set offset $mean($tile)
  foreach name $port_names {
    set copy [expr {$tile eq "" ? "alone" : $tile}]
    set boundary [sta::find_pin [expr {$tile eq "" ? $name : "$tile/$name"}]]
    set net_pins {}
    set iterator [$boundary connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_leaf] && ![$other is_top_level_port]} {
        lappend net_pins $other
      }
    }
    $iterator finish

    # Leaf pins on the port's net inside the tile
    set inside {}
    set outside {}
    set driver ""
    foreach other $net_pins {
      set other_name [get_full_name $other]
      set within [expr {$tile eq "" || [string first $tile/ $other_name] == 0}]
      if {[$other is_driver]} {
        set driver [expr {$within ? $other : ""}]
      } elseif {$within} {
        lappend inside $other
      } else {
        lappend outside $other
      }
    }
    if {$tile eq ""} {
      set direction [expr {[$boundary is_driver] ? "in" : "out"}]
    } else {
      set direction [expr {$driver ne "" ? "out" : "in"}]
    }
    set leaf [expr {$direction eq "in" ? [lindex $inside 0] : $driver}]
    if {$name in $clock_ports || ($leaf ne "" && [sta::is_clock $leaf])} {
      lappend lines [join [list $copy $name $direction - - - - - clock] \t]
      continue
    }

    # Inputs: arrivals at the outputs of the first cells, through the port
    if {$direction eq "in"} {
      if {![llength $inside]} {
        lappend lines [join [list $copy $name in - - - - - "no cell inside"] \t]
        continue
      }
      foreach load $inside {
        set cell [$load instance]
        set outputs [get_pins -of_objects [get_cells [get_full_name $cell]] -filter "direction == output"]
        if {![llength $outputs]} {
          lappend lines [join [list $copy $name in [name_in $tile $load] - - - - "cell without output"] \t]
          continue
        }
        foreach output $outputs {
          set output [sta::find_pin [get_full_name $output]]
          set figures {}
          set origins {}
          set notes {}
          foreach {delay pick side_reference} [list max tcl::mathfunc::max $reference_late min tcl::mathfunc::min $reference_early] {
            set best ""
            set origin -
            foreach edge {rise fall} {
              set path [path_through [list $load $output] $output $edge $delay]
              if {$path eq ""} {
                continue
              }
              set at [time_at $path $output arrival]
              set start [$path startpoint]
              set from_top [expr {$tile ne "" && [$start is_top_level_port]}]

              # Paths from a top port count from the top's own mean, as the
              # top's sign-off counts them
              if {$tile ne "" && !$from_top} {
                set recount [path_through [list $load $output] $output $edge $delay -from $top_inputs]
                if {$recount ne ""} {
                  set other [expr {[time_at $recount $output arrival] - $side_reference + $mean(top)}]
                  set at [$pick $at $other]
                  if {$at == $other} {
                    set start [$recount startpoint]
                    lappend notes "$delay from top port recounted"
                  }
                }
              } elseif {$from_top} {
                set at [expr {$at - $side_reference + $mean(top)}]
                lappend notes "$delay from top port recounted"
              }
              if {$best eq "" || [$pick $best $at] != $best} {
                set best $at
                set origin [get_full_name $start]
              }
            }
            lappend figures [expr {$best eq "" ? "-" : [format %.3f [expr {$best - $offset}]]}]
            lappend origins $origin
          }
          set note [expr {[llength $notes] ? [join [lsort -unique $notes] ", "] : "-"}]
          if {$figures eq {- -}} {
            set value [sta::pin_sim_logic_value $load]
            set note [expr {$value in {0 1} ? "constant $value" : "no timed path"}]
          }
          lappend lines [join [list $copy $name in [name_in $tile $output] {*}$figures {*}$origins $note] \t]
        }
      }
      continue
    }

    # Outputs: required times at the inputs of the last cell, through the port
    if {$driver eq "" || ($tile ne "" && ![llength $outside])} {
      lappend lines [join [list $copy $name out - - - - - "no driver inside or no load outside"] \t]
      continue
    }
    set cell [$driver instance]
    set cell_inputs [get_pins -of_objects [get_cells [get_full_name $cell]] -filter "direction == input"]
    set cell_inputs [lmap input $cell_inputs {sta::find_pin [get_full_name $input]}]
    set cell_inputs [lsearch -all -inline -not -exact [lmap input $cell_inputs {
      expr {[sta::is_clock $input] ? "" : $input}
    }] ""]
    set register 0
    if {![llength $cell_inputs]} {
      set cell_inputs [list $driver]
      set register 1
    }
    foreach input $cell_inputs {
      set figures {}
      set origins {}
      set notes {}
      foreach {delay pick sign} {max tcl::mathfunc::min -1 min tcl::mathfunc::max 1} {
        set best ""
        set origin -
        foreach edge {rise fall} {
          set chain [expr {$input eq $driver ? [list $driver] : [list $input $driver]}]
          if {$tile eq ""} {
            set path [path_through $chain $input $edge $delay -to $boundary]
          } else {
            set path [path_through [concat $chain [list $outside]] $input $edge $delay]
          }
          if {$path eq ""} {
            continue
          }
          set at [time_at $path $input required]
          set end [$path endpoint]
          set to_top [expr {$tile ne "" && [$end is_top_level_port]}]

          # Paths to a top port capture at the top's own mean, without the
          # flat reference's pessimism removal
          if {$tile ne "" && !$to_top} {
            set recount [path_through [concat $chain [list $outside]] $input $edge $delay -to $top_outputs]
            if {$recount ne ""} {
              set shift [expr {$mean(top) - [ps [$recount target_clk_delay]] + $sign * [ps [$recount check_crpr]]}]
              set other [expr {[time_at $recount $input required] + $shift}]
              set at [$pick $at $other]
              if {$at == $other} {
                set end [$recount endpoint]
                lappend notes "$delay to top port recounted"
              }
            }
          } elseif {$to_top} {
            set at [expr {$at + $mean(top) - [ps [$path target_clk_delay]] + $sign * [ps [$path check_crpr]]}]
            lappend notes "$delay to top port recounted"
          }
          if {$best eq "" || [$pick $best $at] != $best} {
            set best $at
            set origin [get_full_name $end]
          }
        }
        lappend figures [expr {$best eq "" ? "-" : [format %.3f [expr {$best - $offset}]]}]
        lappend origins $origin
      }
      if {$register} {
        lappend notes "register drives the port, required at its output"
      }
      set note [expr {[llength $notes] ? [join [lsort -unique $notes] ", "] : "-"}]
      if {$figures eq {- -}} {
        set note "no timed path"
      }
      lappend lines [join [list $copy $name out [name_in $tile $input] {*}$figures {*}$origins $note] \t]
    }
  }
}

lappend lines end
set channel [open $::env(BUDGET_TABLE) w]
puts $channel [join $lines \n]
close $channel
puts "tile budgets $side at $corner: [llength [lsearch -all -not -glob $lines #*]] rows in $::env(BUDGET_TABLE)"
