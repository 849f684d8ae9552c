# Clock estimates and arrivals of the top level

# Constraints once the tree stands. Reading them sources the platform's wire
# values again, so the clock wires get their M5 estimate back afterwards.
#
# The top's port budgets count from the mean clock arrival at its own
# registers, since the tiles' registers stand behind their views. Flat
# timing of the macro counts them from the mean over all its registers, the
# tiles' included, and where the tiles' registers see the clock later than
# the top's own, every input arrives that much later there. The stages after
# the tree therefore read each input's latest arrival input_allowance ps
# later than the constraints give (settings.tcl). Earliest arrivals and the
# outputs are read as given, since the later reference only eases them.
proc read_top_constraints_after_tree {} {
  if {$::input_allowance == 0} {
    read_constraints_after_tree
  } else {
    set ::input_allowance_count 0
    rename ::set_input_delay ::set_input_delay_as_given
    proc ::set_input_delay {args} {
      set delay_at -1
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-clock -reference_pin}} {
          incr i
        } elseif {![string is double -strict $word] && [string index $word 0] eq "-"} {
          continue
        } else {
          set delay_at $i
          break
        }
      }
      if {$delay_at < 0} {
        error "set_input_delay $args: no delay found for the input allowance"
      }
      if {"-max" in $args && "-min" ni $args} {
        lset args $delay_at [expr {[lindex $args $delay_at] + $::input_allowance}]
        incr ::input_allowance_count
      } elseif {"-min" ni $args} {
        error "set_input_delay $args: the input allowance needs -max and -min apart"
      }
      ::set_input_delay_as_given {*}$args
    }
    try {
      read_constraints_after_tree
    } finally {
      rename ::set_input_delay {}
      rename ::set_input_delay_as_given ::set_input_delay
    }
    if {$::input_allowance_count == 0} {
      error "input allowance of $::input_allowance ps: the constraints set no latest input arrival"
    }
    puts "input allowance: $::input_allowance_count latest input arrivals read $::input_allowance ps later"
  }
  if {$::clock_wire_layer ne ""} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  run_hook estimate_rules
}

# Hold repair with scan_en free, so that shift paths get their buffers too.
# Setup is left to the functional constraints, since scan_en has the whole
# shift period.
proc repair_hold_both_modes {} {
  free_case_ports $::case_free_ports
  set_dont_use [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $::hold_margin
  unset_dont_use [get_lib_cells *_ASAP7_75t_L]
  set_dont_use [get_lib_cells [concat $::dont_use $::hold_cells]]
  read_top_constraints_after_tree
}

# Clock arrival at a pin at one corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
  set head "(clk ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The top's registers against the tiles' and SRAMs' clock pins. A tile's
# registers see its pin's arrival plus the insertion delay in its view.
proc report_clock_balance {name corners} {
  set channel [open [report_file $name.balance.rpt] w]
  puts $channel [format "%-6s %-36s %9s %9s %9s" corner group pins mean_ps spread_ps]
  foreach corner $corners {
    set groups [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      dict lappend groups registers [clock_arrival $pin $corner]
    }
    foreach inst [indexed_instances $::tile_master] {
      dict lappend groups "$::tile_master clk" [clock_arrival [get_pins "[$inst getName]/clk"] $corner]
    }
    foreach inst [indexed_instances $::sram_master] {
      foreach pin $::sram_clock_pins {
        dict lappend groups "$::sram_master $pin" [clock_arrival [get_pins "[$inst getName]/$pin"] $corner]
      }
    }
    dict for {group times} $groups {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $channel [format "%-6s %-36s %9d %9.1f %9.1f" $corner $group [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
    }
  }
  close $channel
}

# Mean clock arrival over the top's own registers at one corner, in ps
proc own_register_arrival {corner} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend times [clock_arrival $pin $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock pins of the registers and macros behind a clock gate's output,
# through the tree's buffers
proc gated_clock_pins {inst} {
  set pins {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock gates up the tree
#
# Each gate of gate_advances moves its clock input up the tree to the net
# whose arrival brings the sinks behind the gate nearest the planned
# distance ahead of the mean over the top's own registers. The gate and
# its subtree keep their delay wherever the gate hangs, so the sinks move
# by the difference between the two nets' arrivals.
proc advance_clock_gates {corner} {
  set block [ord::get_db_block]
  set reference [own_register_arrival $corner]
  set channel [open [report_file 4_cts.clock_gates.rpt] w]
  puts $channel [format "top's own registers' mean %.1f ps at %s" $reference $corner]
  puts $channel [format "%-42s %6s %5s %9s %9s %9s  %s" gate sinks ahead_ps before_ps aimed_ps estimate_ps net]
  if {![llength $::gate_advances]} {
    puts $channel "no gate moves"
  }
  foreach {pattern ahead} $::gate_advances {
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend gates $inst
      }
    }
    if {![llength $gates]} {
      error "no clock gate matches $pattern"
    }
    foreach inst $gates {
      set sinks [gated_clock_pins $inst]
      if {![llength $sinks]} {
        error "[$inst getName] clocks nothing"
      }
      set target [expr {$reference - $ahead}]
      set before [mean_arrival $sinks $corner]
      set clock_in [$inst findITerm CLK]
      set gate_arrival [clock_arrival [get_pins "[$inst getName]/CLK"] $corner]
      set best [$clock_in getNet]
      set best_estimate $before
      set net $best
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
          }
        }
        if {$input eq ""} {
          break
        }
        set net [$input getNet]
        set pin [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
        set estimate [expr {$before - ($gate_arrival - [clock_arrival $pin $corner])}]
        if {abs($estimate - $target) < abs($best_estimate - $target)} {
          set best $net
          set best_estimate $estimate
        }
      }
      if {$best ne [$clock_in getNet]} {
        $clock_in disconnect
        $clock_in connect $best
      }
      puts $channel [format "%-42s %6d %5.0f %9.1f %9.1f %9.1f  %s" [$inst getName] [llength $sinks] $ahead \
        $before $target $best_estimate [$best getName]]
    }
  }
  close $channel
}

# Tiles' branch
#
# The buffers that drive only tile clock pins take the size and flavour
# that bring the tiles' registers, at their pins' arrival plus the tile's
# insertion delay (tile_insertion, by corner), nearest the mean over the
# top's own registers at both corners.
proc trim_tile_branch {corners} {
  set block [ord::get_db_block]
  set drivers {}
  set pins {}
  foreach inst [indexed_instances $::tile_master] {
    set iterm [$inst findITerm clk]
    set driver [[$iterm getNet] getFirstOutput]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne $::tile_master} {
        error "the clock net of [$inst getName] drives more than tiles"
      }
    }
    if {[$driver getInst] ni $drivers} {
      lappend drivers [$driver getInst]
    }
    lappend pins [get_pins "[$inst getName]/clk"]
  }
  set references {}
  foreach corner $corners {
    dict set references $corner [own_register_arrival $corner]
  }
  set channel [open [report_file 4_cts.tile_branch.rpt] w]
  puts $channel "tile branch buffers: [lmap driver $drivers {$driver getName}]"
  puts $channel [format "%-24s %s" cell [join [lmap corner $corners {format "%9s" ${corner}_offset_ps}]]]
  set best ""
  set best_error 1e9
  foreach cell $::tile_branch_cells {
    foreach driver $drivers {
      replace_cell [$driver getName] $cell
    }
    estimate_parasitics -placement
    set offsets {}
    set error 0.0
    foreach corner $corners {
      set offset [expr {[mean_arrival $pins $corner] + [dict get $::tile_insertion $corner] - [dict get $references $corner]}]
      lappend offsets $offset
      set error [expr {$error + abs($offset)}]
    }
    puts $channel [format "%-24s %s" $cell [join [lmap offset $offsets {format "%9.1f" $offset}]]]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  foreach driver $drivers {
    replace_cell [$driver getName] $best
  }
  estimate_parasitics -placement
  puts $channel "chosen: $best"
  close $channel
}

# Insertion delay
#
# The root buffer and the buffers it drives take together the cell, among
# root_trim_cells, that brings the mean over the top's own registers
# nearest the macro's planned insertion delay (clock_insertion, by corner).
proc trim_insertion {corners} {
  set root [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]
  if {[llength $root] != 1} {
    error "clk drives [llength $root] pins, not one root buffer"
  }
  set buffers [list [[lindex $root 0] getInst]]
  foreach iterm [[[[lindex $root 0] getInst] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  set channel [open [report_file 4_cts.insertion.rpt] w]
  puts $channel "root buffers: [lmap buffer $buffers {$buffer getName}]"
  puts $channel [format "%-24s %s" cell [join [lmap corner $corners {format "%12s" ${corner}_mean_ps}]]]
  set best ""
  set best_error 1e9
  foreach cell $::root_trim_cells {
    foreach buffer $buffers {
      replace_cell [$buffer getName] $cell
    }
    estimate_parasitics -placement
    set means {}
    set error 0.0
    foreach corner $corners {
      set mean [own_register_arrival $corner]
      lappend means $mean
      set error [expr {$error + abs($mean - [dict get $::clock_insertion $corner])}]
    }
    puts $channel [format "%-24s %s" $cell [join [lmap mean $means {format "%12.1f" $mean}]]]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  foreach buffer $buffers {
    replace_cell [$buffer getName] $best
  }
  estimate_parasitics -placement
  puts $channel "aim: $::clock_insertion"
  puts $channel "chosen: $best"
  close $channel
}
