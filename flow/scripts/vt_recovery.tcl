# Leakage recovery by threshold-voltage swaps, shared by both levels

set flavour_order {SL L R}
set physical_pattern {^(TAPCELL|FILLER|DECAP)}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    return $tag
  }
  return ""
}

# The same cell one flavour up, or nothing
proc raised_master {master} {
  set index [lsearch -exact $::flavour_order [flavour_of $master]]
  if {$index < 0 || $index == [llength $::flavour_order] - 1} {
    return ""
  }
  regsub {_(SL|L|R)$} $master _[lindex $::flavour_order $index+1] raised
  return $raised
}

# Environment of a step
proc recovery_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "the recovery step needs $name"
  }
  return $default
}

proc recovery_modes {} {
  return [list func $::env(SDC_FUNC) shift [recovery_env SDC_SHIFT]]
}

# Loading
#
# A saved stage at one corner, with a scene for each mode and the
# parasitics of flow/scripts/extract.tcl. A session holds one corner only,
# since with several loaded the later corners lose the arcs that the first
# corner's cells lack (the RVT XOR and XNOR cells at FF).
#
# The parasitics are read before the constraints, as sign-off reads them.
# The port budgets take the register nearest the mean clock arrival as
# their reference, and with the constraints read first that register was
# chosen on unextracted wires: the stage then read the recovered top 13 ps
# better than sign-off, and a port path into a clock gate 17.5 ps better.
proc load_recovery {name corner {parasitics ""}} {
  read_physical_views
  read_timing_views $corner $::all_vts
  read_db $::results/$name.odb
  set ::clock_tree_built 1
  set libraries [lmap library [get_libs *] {get_name $library}]
  foreach {mode sdc} [recovery_modes] {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries
  }
  if {$parasitics eq ""} {
    set parasitics $name
  }
  read_spef $::results/$parasitics.rcx.spef
  foreach {mode sdc} [recovery_modes] {
    set_mode $mode
    read_constraints $sdc
    set_propagated_clock [all_clocks]
  }
}

# Figures
#
# A figures file holds "name value" lines: worst slack by mode at one
# corner, at TT the leakage of the level's own cells, and at SS the count
# of the router checker's markers.
proc figures_path {label corner} {
  return [report_file $label.$corner.figures]
}

proc worst_slack_ps {delay mode} {
  set path_end [lindex [find_timing_paths -path_delay $delay -scenes $mode -group_path_count 1] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [expr {[$path_end slack] * 1e12}]
}

proc write_figures {label corner} {
  set channel [open [figures_path $label $corner] w]
  foreach {mode sdc} [recovery_modes] {
    foreach {side delay} {setup max hold min} {
      set slack [worst_slack_ps $delay $mode]
      if {$slack ne ""} {
        puts $channel [format "%s_%s_%s_ps %.3f" $side $mode $corner $slack]
      }
    }
  }
  if {$corner eq "TT"} {
    puts $channel [format "leakage_TT_uw %.4f" [own_leakage_uw]]
  }
  if {$corner eq "SS"} {
    puts $channel "router_markers [router_markers [report_file $label.drc_check.rpt]]"
  }
  close $channel
}

# Worst path per endpoint, split into port paths (from an input or to an
# output) and the rest, for comparison with sign-off's own endpoint slacks
proc write_path_classes {label corner} {
  set channel [open [report_file $label.$corner.paths] w]
  foreach {mode sdc} [recovery_modes] {
    foreach {side delay} {setup max hold min} {
      set worst [dict create]
      foreach path_end [find_timing_paths -path_delay $delay -scenes $mode -group_path_count 5000 \
                          -endpoint_path_count 1] {
        set start [get_full_name [$path_end startpoint]]
        set end [get_full_name [$path_end endpoint]]
        set class [expr {[string first / $start] < 0 || [string first / $end] < 0 ? "port" : "register"}]
        if {![dict exists $worst $class]} {
          dict set worst $class [format "%s %s %s %.3f %s %s" $side $mode $class [expr {[$path_end slack] * 1e12}] $start $end]
        }
      }
      dict for {class line} $worst {
        puts $channel $line
      }
    }
  }
  close $channel
}

proc read_figures {label corner} {
  set path [figures_path $label $corner]
  if {![file exists $path]} {
    error "no figures of $label at $corner: $path"
  }
  set channel [open $path]
  set figures [dict create]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $channel
  return $figures
}

# Leakage of the cells at TT in functional mode, leaving out the level's macros
proc own_leakage_uw {} {
  with_output_to_variable text {report_power -scene func -digits 6 -format json}
  set total [regexp -inline {"Total":\s*\{[^\}]*"leakage":\s*([-+.0-9eE]+)} $text]
  set macro [regexp -inline {"Macro":\s*\{[^\}]*"leakage":\s*([-+.0-9eE]+)} $text]
  if {![llength $total] || ![llength $macro]} {
    error "no leakage in the power report"
  }
  return [expr {([lindex $total 1] - [lindex $macro 1]) * 1e6}]
}

# Floors
#
# A margin that the closed database already misses becomes its own worst
# slack, so that recovery never makes it worse. Setup and hold are each
# judged over both modes, and a figure read back from its file counts
# 0.01 ps less for its rounding. The swaps keep recovery_guard more.
proc recovery_floors {base corner {guard 0.0}} {
  set figures [read_figures $base $corner]
  set setup [expr {$::recovery_setup_margin + $guard}]
  set hold [expr {$::recovery_hold_margin + $guard}]
  dict for {name value} $figures {
    if {[string match setup_* $name]} {
      set setup [expr {min($setup, $value - 0.01)}]
    } elseif {[string match hold_* $name]} {
      set hold [expr {min($hold, $value - 0.01)}]
    }
  }
  return [list $setup $hold]
}

# Candidates
#
# A cell qualifies if its master has a twin one flavour up with the same
# size and pin shapes, so that no wire needs to change. Macros, physical
# cells, dont_touch cells, the clock network's cells, the port paths of
# recovery_kept_ports and the patterns of recovery_keep keep their flavour.
#
# Registers keep theirs too. A raised flip-flop loads the clock tree less
# and moves its neighbours' clock arrivals. The port budgets count from
# the register nearest the mean arrival, and with raised flip-flops a
# fresh session read the top's tex_ready path 1.5 ps worse than the
# session that had made the swaps.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc same_footprint {name other} {
  if {![info exists ::footprints($name,$other)]} {
    set master [[ord::get_db] findMaster $name]
    set twin [[ord::get_db] findMaster $other]
    set ::footprints($name,$other) [expr {$twin ne "NULL"
      && [$master getWidth] == [$twin getWidth] && [$master getHeight] == [$twin getHeight]
      && [pin_shapes $master] eq [pin_shapes $twin]}]
  }
  return $::footprints($name,$other)
}

proc clock_cell {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc library_cell {name} {
  return [lindex [get_lib_cells -quiet */$name] 0]
}

proc kept_by_pattern {name} {
  foreach pattern $::recovery_keep {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cells on the paths of recovery_kept_ports, up to and including the
# registers at either end, so that the level's timing view keeps its port
# arcs, and on the paths into and out of the macros of
# recovery_kept_macros, whose port budgets assume the closed level's
proc interface_cells {} {
  set inputs {}
  set outputs {}
  foreach pattern $::recovery_kept_ports {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  foreach inst [get_cells -quiet *] {
    if {[get_property $inst ref_name] ni $::recovery_kept_macros} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend outputs $pin
      } else {
        lappend inputs $pin
      }
    }
  }
  set cells [dict create]
  if {[llength $inputs]} {
    foreach inst [get_fanout -from $inputs -only_cells -trace_arcs all] {
      dict set cells [get_full_name $inst] 1
    }
  }
  if {[llength $outputs]} {
    foreach inst [get_fanin -to $outputs -only_cells -trace_arcs all] {
      dict set cells [get_full_name $inst] 1
    }
  }
  return $cells
}

proc recovery_candidates {} {
  set found {}
  set ::recovery_counts [dict create clock 0 register 0 dont_touch 0 interface 0 kept 0 no_twin 0]
  set interface [interface_cells]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set raised [raised_master $master]
    if {$raised eq "" || [regexp $::physical_pattern $master]} {
      continue
    }
    set name [get_full_name $inst]
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      dict incr ::recovery_counts dont_touch
    } elseif {[clock_cell $inst]} {
      dict incr ::recovery_counts clock
    } elseif {[get_property $inst is_sequential]} {
      dict incr ::recovery_counts register
    } elseif {[dict exists $interface $name]} {
      dict incr ::recovery_counts interface
    } elseif {[kept_by_pattern $name]} {
      dict incr ::recovery_counts kept
    } elseif {[library_cell $raised] eq "" || [get_property [library_cell $raised] dont_use]
              || ![same_footprint $master $raised]} {
      dict incr ::recovery_counts no_twin
    } else {
      lappend found $inst
    }
  }
  return $found
}

# Costs and savings
#
# The slack that a swap spends is estimated as the growth of the cell's
# slowest arc, read with every candidate raised at once, so that the
# slower slews of raised neighbours count too. The saving is the drop in
# mean leakage at TT.
proc slowest_arc {inst} {
  set worst 0.0
  foreach edge [get_timing_edges -of_objects $inst] {
    foreach property {delay_max_rise delay_max_fall} {
      set delay [get_property $edge $property]
      if {[string is double -strict $delay] && $delay > $worst} {
        set worst $delay
      }
    }
  }
  return $worst
}

proc swap_costs {candidates} {
  set before {}
  foreach inst $candidates {
    lappend before [slowest_arc $inst]
  }
  set undo {}
  foreach inst $candidates {
    set master [get_property $inst ref_name]
    replace_cell $inst [library_cell [raised_master $master]]
    lappend undo $inst [library_cell $master]
  }
  set costs {}
  foreach inst $candidates delay $before {
    lappend costs [expr {max([slowest_arc $inst] - $delay, 0.0)}]
  }
  foreach {inst cell} $undo {
    replace_cell $inst $cell
  }
  return $costs
}

proc leakage_table {} {
  set table [dict create]
  foreach path [liberty_files TT $::all_vts] {
    set channel [open $path rb]
    if {[file extension $path] eq ".gz"} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set cell ""
    set values {}
    foreach {match name value} [regexp -all -inline \
        {\mcell\s*\(\s*([^)\s]+)\s*\)|\mleakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-+.0-9eE]+)} $text] {
      if {$name ne ""} {
        if {$cell ne "" && [llength $values]} {
          dict set table $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        set cell $name
        set values {}
      } else {
        lappend values $value
      }
    }
    if {$cell ne "" && [llength $values]} {
      dict set table $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $table
}

# Worst slack through a cell's pins, in ps, or nothing where none is timed
proc pin_slack {inst delay} {
  set worst ""
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_$delay]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# After a swap, every path through the cell keeps its margin, or the slack
# it had where that was less already, and the worst slack of every scene
# keeps its floor.
proc swap_holds {before_setup before_hold setup_floor hold_floor inst} {
  foreach {delay before margin} [list max $before_setup [expr {$::recovery_setup_margin + $::recovery_guard}] \
                                  min $before_hold [expr {$::recovery_hold_margin + $::recovery_guard}]] {
    set after [pin_slack $inst $delay]
    if {$before ne "" && $after ne "" && $after < min($margin, $before)} {
      return 0
    }
  }
  return [expr {[sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_floor}]
}

# Swaps
#
# Candidates go in order of leakage saved per picosecond of estimated
# cost. One whose slack cannot pay the estimate is passed over, and a swap
# that breaks a margin is taken back at once. A cell raised from SLVT to
# LVT is offered RVT in the next pass.
proc swap_by_slack {setup_floor hold_floor} {
  set leakage [leakage_table]
  set swaps [dict create]
  set candidates [recovery_candidates]
  dict set ::recovery_counts short 0
  dict set ::recovery_counts refused 0
  set pass 0
  while {[llength $candidates]} {
    incr pass
    set costs [swap_costs $candidates]
    set order {}
    foreach inst $candidates cost $costs {
      set master [get_property $inst ref_name]
      set raised [raised_master $master]
      if {![dict exists $leakage $master] || ![dict exists $leakage $raised]} {
        error "no leakage for $master or $raised in the TT Liberty"
      }
      set saving [expr {[dict get $leakage $master] - [dict get $leakage $raised]}]
      lappend order [list [expr {$saving / max($cost, 0.5)}] $inst $master $raised $cost $saving]
    }
    set next {}
    set accepted 0
    foreach entry [lsort -real -decreasing -index 0 $order] {
      lassign $entry ratio inst master raised cost saving
      set setup [pin_slack $inst max]
      if {$setup ne "" && $setup - $cost < min($::recovery_setup_margin + $::recovery_guard, $setup)} {
        dict incr ::recovery_counts short
        continue
      }
      set hold [pin_slack $inst min]
      replace_cell $inst [library_cell $raised]
      if {![swap_holds $setup $hold $setup_floor $hold_floor $inst]} {
        replace_cell $inst [library_cell $master]
        dict incr ::recovery_counts refused
        continue
      }
      set name [get_full_name $inst]
      if {![dict exists $swaps $name]} {
        dict set swaps $name [list $master $raised 0.0 0.0]
      }
      lassign [dict get $swaps $name] first last total spent
      dict set swaps $name [list $first $raised [expr {$total + $saving}] [expr {$spent + $cost}]]
      incr accepted
      if {[raised_master $raised] ne ""} {
        lappend next $inst
      }
    }
    puts [format "pass %d: %d of %d candidates raised, setup %.1f ps, hold %.1f ps" \
      $pass $accepted [llength $order] [sta::worst_slack -max] [sta::worst_slack -min]]
    set candidates $next
  }
  return $swaps
}

# The swap list: instance, first and last master, leakage saved (pW) and
# estimated cost (ps)
proc write_swaps {swaps path} {
  set channel [open $path w]
  dict for {name swap} $swaps {
    puts $channel [join [list $name {*}[lrange $swap 0 1] {*}[lmap value [lrange $swap 2 3] {format %.2f $value}]] \t]
  }
  close $channel
}

proc read_swaps {path} {
  set swaps [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 5} {
      dict set swaps [lindex $fields 0] [lrange $fields 1 end]
    }
  }
  close $channel
  return $swaps
}

# Hold at the fast corner
#
# Registers keep their flavour, so a raised cell can cost hold only by its
# smaller input capacitance, which speeds up its driver and so the other
# paths through that driver. Where hold misses its floor, the raised cells
# that load a net of a failing path, without being on it, go back to their
# first master, and the timing is updated again.
proc restore_hold {swaps floor} {
  foreach inst [get_cells *] {
    set cells([get_full_name $inst]) $inst
  }
  set undone [dict create]
  for {set round 1} {$round <= 20} {incr round} {
    set worst [sta::worst_slack -min]
    if {$worst >= $floor} {
      break
    }
    set count 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $floor -group_path_count 2000 \
                        -endpoint_path_count 1] {
      set on_path [dict create]
      set nets {}
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne ""} {
          dict set on_path [get_full_name $inst] 1
        }
        if {[get_property $pin direction] ne "input" || [get_full_name $inst] eq ""} {
          lappend nets {*}[get_nets -quiet -of_objects $pin]
        }
      }
      foreach net [lsort -unique $nets] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set name [get_full_name [$load instance]]
          if {[dict exists $swaps $name] && ![dict exists $on_path $name] && ![dict exists $undone $name]} {
            replace_cell $cells($name) [library_cell [lindex [dict get $swaps $name] 0]]
            dict set undone $name 1
            incr count
          }
        }
      }
    }
    puts [format "hold round %d: worst %.2f ps, %d swaps undone" $round $worst $count]
    if {!$count} {
      error [format "hold is %.2f ps, under its floor of %.2f ps, and no raised cell loads its paths" $worst $floor]
    }
  }
  if {[sta::worst_slack -min] < $floor} {
    error "hold still misses its floor of $floor ps after 20 rounds"
  }
  return [dict keys $undone]
}

# Fill
#
# Filler placement gives a filler or decap the flavour of the cell on its
# left, since a gap takes the implant of the cells beside it. Fill beside
# a raised cell follows it, so that no narrow island of the old implant is
# left between raised cells.
proc follow_implant {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
  }
  set changed 0
  dict for {y places} $rows {
    set implant R
    foreach place [lsort -integer -index 0 $places] {
      set inst [lindex $place 1]
      set master [[$inst getMaster] getName]
      set tag [flavour_of $master]
      if {![regexp {^(FILLER|DECAP)} $master]} {
        if {$tag ne ""} {
          set implant $tag
        }
        continue
      }
      if {$tag eq "" || $tag eq $implant} {
        continue
      }
      regsub {_(SL|L|R)$} $master _$implant name
      set twin [[ord::get_db] findMaster $name]
      if {$twin ne "NULL" && [same_footprint $master $name]} {
        $inst swapMaster $twin
        incr changed
      }
    }
  }
  return $changed
}

# Reports
#
# The worst setup endpoints after the swaps, with the cells on each path
# that are still below RVT: these paths bind further recovery.
proc report_binding {path count} {
  set channel [open $path w]
  puts $channel [format "%-6s %8s %6s %9s  %-56s %s" mode slack_ps cells below_rvt startpoint endpoint]
  foreach {mode sdc} [recovery_modes] {
    foreach path_end [find_timing_paths -path_delay max -scenes $mode -group_path_count $count \
                        -endpoint_path_count 1] {
      set pins [lreverse [[$path_end path] pins]]
      while {[llength $pins] > 1 && [sta::is_clock [lindex $pins 0]]} {
        set pins [lrange $pins 1 end]
      }
      set cells [dict create]
      foreach pin $pins {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne "" && [get_full_name $inst] ne ""} {
          dict set cells [get_full_name $inst] $inst
        }
      }
      set low 0
      dict for {name inst} $cells {
        if {[raised_master [get_property $inst ref_name]] ne ""} {
          incr low
        }
      }
      set start [get_full_name [lindex $pins 0]]
      if {[dict size $cells] && [get_full_name [[lindex $pins 0] instance]] ne ""} {
        set start [lindex [dict keys $cells] 0]
      }
      puts $channel [format "%-6s %8.1f %6d %9d  %-56s %s" $mode [expr {[$path_end slack] * 1e12}] \
        [dict size $cells] $low $start [get_full_name [lindex $pins end]]]
    }
  }
  close $channel
}

# Steps, each in a session of its own. BASE names the figures of the
# closed database that give the floors.
proc recovery_step {step} {
  set corner [recovery_env CORNER SS]
  switch $step {
    check {
      # Timing of STAGE at CORNER, judged against BASE where given
      set stage [recovery_env STAGE]
      set label [recovery_env LABEL $stage]
      load_recovery $stage $corner
      write_figures $label $corner
      write_path_classes $label $corner
      set figures [read_figures $label $corner]
      puts "$label at $corner: $figures"
      if {[info exists ::env(BASE)] && $::env(BASE) ne ""} {
        lassign [recovery_floors $::env(BASE) $corner] setup_floor hold_floor
        dict for {name value} $figures {
          set floor [expr {[string match setup_* $name] ? $setup_floor : $hold_floor}]
          if {[regexp {^(setup|hold)_} $name] && $value < $floor} {
            error [format "%s is %.2f ps, under its floor of %.2f ps" $name $value $floor]
          }
        }
      }
    }
    swap {
      # Raising at SS
      load_recovery 6_final $corner
      lassign [recovery_floors [recovery_env BASE] $corner $::recovery_guard] setup_floor hold_floor
      puts [format "floors at %s: setup %.1f ps, hold %.1f ps" $corner $setup_floor $hold_floor]
      set swaps [swap_by_slack $setup_floor $hold_floor]
      puts "kept: $::recovery_counts"
      write_swaps $swaps $::results/7_1_swap.swaps
      report_binding [report_file 7_recovery.binding.rpt] 20
      write_db $::results/7_1_swap.odb
    }
    hold {
      # Hold at FF, on the closed parasitics, since no wire has changed
      load_recovery 7_1_swap $corner 6_final
      lassign [recovery_floors [recovery_env BASE] $corner $::recovery_guard] setup_floor hold_floor
      set swaps [read_swaps $::results/7_1_swap.swaps]
      set undone [restore_hold $swaps $hold_floor]
      puts [format "hold at %s: %.1f ps against a floor of %.1f ps, %d swaps undone" \
        $corner [sta::worst_slack -min] $hold_floor [llength $undone]]
      set channel [open $::results/7_2_hold.undone w]
      puts -nonewline $channel [join $undone \n]
      close $channel
      write_db $::results/7_2_hold.odb
    }
    finish {
      # Fill, the router's checker against BASE's count, and the database
      set before [dict get [read_figures [recovery_env BASE] SS] router_markers]
      read_physical_views
      read_db $::results/7_2_hold.odb
      puts "fill cells that follow a new implant: [follow_implant]"
      check_placement
      global_connect
      set markers [router_markers [report_file 7_recovery.drc_check.rpt]]
      puts "router markers: $markers, $before before the swaps"
      if {$markers > $before} {
        error "the swaps added router markers, see [report_file 7_recovery.drc_check.rpt]"
      }
      save_stage 7_recovery
      extract_parasitics -ext_model_file [extraction_rules]
      write_spef $::results/7_recovery.spef
    }
    default {
      error "unknown recovery step $step"
    }
  }
}
