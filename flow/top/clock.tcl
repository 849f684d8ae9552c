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
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Hold repair with scan_en free, so that shift paths get their buffers too.
# Setup is left to the functional constraints, since scan_en has the whole
# shift period.
proc repair_hold_both_modes {} {
  free_case_ports $::case_free_ports
  repair_timing -hold -hold_margin $::hold_margin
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
