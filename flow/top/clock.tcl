# Clock estimates and arrivals of the top level

# Constraints once the tree stands, with estimates from the extraction
# rules for every wire, the tree's included
proc read_top_constraints_after_tree {} {
  read_constraints_after_tree
  run_hook estimate_rules
}

# Hold repair with scan_en free, so that shift paths get their buffers too.
# Setup is left to the functional constraints, since scan_en has the whole
# shift period.
proc repair_hold_both_modes {} {
  free_case_ports $::case_free_ports
  set_dont_use [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
  unset_dont_use [get_lib_cells $::hold_cells]
  if {![run_hook repair_hold $::hold_margin]} {
    repair_timing -hold -hold_margin $::hold_margin
  }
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
# distance ahead of the mean over the top's own registers, and for a gate
# planned ahead, no more than 5 ps short of it. The gate and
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
  set handled {}
  foreach {pattern ahead} $::gate_advances {
    if {$ahead eq "tree"} {
      foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
          lappend handled [$inst getName]
        }
      }
      continue
    }
    set gates {}
    foreach inst [$block getInsts] {
      if {[$inst getName] ni $handled && [[$inst getMaster] getName] ne $::tile_master
          && [regexp {^ICG} [[$inst getMaster] getName]]
          && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend gates $inst
        lappend handled [$inst getName]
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
        if {$ahead > 0 && $best_estimate > $target + 5 && $estimate <= $target + 5} {
          set best $net
          set best_estimate $estimate
        } elseif {($ahead <= 0 || $estimate <= $target + 5) && abs($estimate - $target) < abs($best_estimate - $target)} {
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

# The tile's insertion delay at its clock pin, midway between the view's
# shortest and longest clock tree path for a rising edge at the pin's slew
proc tile_view_insertion {corner slew} {
  set path $::env(TILE_TIMING_VIEWS)/${::tile_master}_[string tolower $corner].lib
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pin [string first {pin("clk")} $text]
  if {$pin < 0} {
    error "$path: no clock pin"
  }
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $pin]
    set rise [string first cell_rise( $text $at]
    set name [string range $text [expr {$rise + 10}] [expr {[string first ) $text $rise] - 1}]]
    set start [string first {values("} $text $rise]
    set values [string range $text [expr {$start + 8}] [expr {[string first \" $text [expr {$start + 8}]] - 1}]]
    set template [string first "lu_table_template($name)" $text]
    set start [string first {index_1("} $text $template]
    set index [string range $text [expr {$start + 9}] [expr {[string first \" $text [expr {$start + 9}]] - 1}]]
    if {$at < 0 || $rise < 0 || $template < 0} {
      error "$path: no $kind table at the clock pin"
    }
    set xs [split [string map {" " ""} $index] ,]
    set ys [split [string map {" " ""} $values] ,]
    if {[llength $xs] != [llength $ys] || [llength $xs] < 2} {
      error "$path: $kind table and its index differ in length"
    }
    set i 1
    while {$i < [llength $xs] - 1 && [lindex $xs $i] < $slew} {
      incr i
    }
    set x0 [lindex $xs $i-1]
    set x1 [lindex $xs $i]
    set y0 [lindex $ys $i-1]
    set y1 [lindex $ys $i]
    set total [expr {$total + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [expr {$total / 2.0}]
}

# Tiles' branch
#
# The buffers that drive only tile clock pins take the size and flavour
# that bring the tiles' registers, at their pins' arrival plus the tile's
# insertion delay at the pins' slew, nearest the mean over the top's own
# registers at both corners: first all of them one cell, then each buffer
# the cell that does so for its own tiles. The tree stage does so before and
# after sizing the root and its two buffers, each of which drives half the
# tiles: with those sized after the tiles' branch, layout 25's 1.15 GHz
# tiles came out 186 to 203 ps at their pins at SS, where the branch's own
# sizing had put the pairs of tiles within 2 ps of each other.
proc trim_tile_branch {corners {report 4_cts.tile_branch.rpt}} {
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
  set channel [open [report_file $report] w]
  puts $channel "tile branch buffers: [lmap driver $drivers {$driver getName}]"
  puts $channel [format "%-24s %s" cell [join [lmap corner $corners {format "%9s" ${corner}_offset_ps}]]]
  set best ""
  set best_error 1e9
  foreach cell $::tile_branch_cells {
    foreach driver $drivers {
      replace_cell [$driver getName] $cell
    }
    estimate_parasitics $::tree_estimate
    set offsets {}
    set error 0.0
    foreach corner $corners {
      set total 0.0
      foreach pin $pins {
        with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
        if {![regexp {\^\s+[-0-9.]+:([-0-9.]+)} $text -> slew]} {
          error "no rising slew at [get_full_name $pin]: $text"
        }
        set total [expr {$total + [clock_arrival $pin $corner] + [tile_view_insertion $corner $slew]}]
      }
      set offset [expr {$total / [llength $pins] - [dict get $references $corner]}]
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
  estimate_parasitics $::tree_estimate
  puts $channel "chosen: $best"

  # Then each buffer alone, for the tiles that it drives
  foreach driver $drivers {
    set own {}
    foreach pin $pins {
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
      if {[[$net getFirstOutput] getInst] eq $driver} {
        lappend own $pin
      }
    }
    set was [[$driver getMaster] getName]
    set chosen $was
    set chosen_error 1e9
    foreach cell $::tile_branch_cells {
      replace_cell [$driver getName] $cell
      estimate_parasitics $::tree_estimate
      set offsets [tile_pins_offsets $own $corners $references]
      set error [tcl::mathop::+ {*}[lmap offset $offsets {expr {abs($offset)}}]]
      if {$error < $chosen_error} {
        set chosen $cell
        set chosen_error $error
        set chosen_offsets $offsets
      }
    }
    replace_cell [$driver getName] $chosen
    estimate_parasitics $::tree_estimate
    puts $channel [format "%-24s %-24s %s  (%d tiles)" [$driver getName] $chosen \
      [join [lmap offset $chosen_offsets {format "%9.1f" $offset}]] [llength $own]]
  }
  close $channel
}

# Offsets of the tiles' registers behind the given tile clock pins, at each
# corner, from the references (mean over the top's own registers by corner)
proc tile_pins_offsets {pins corners references} {
  set offsets {}
  foreach corner $corners {
    set total 0.0
    foreach pin $pins {
      with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
      if {![regexp {\^\s+[-0-9.]+:([-0-9.]+)} $text -> slew]} {
        error "no rising slew at [get_full_name $pin]: $text"
      }
      set total [expr {$total + [clock_arrival $pin $corner] + [tile_view_insertion $corner $slew]}]
    }
    lappend offsets [expr {$total / [llength $pins] - [dict get $references $corner]}]
  }
  return $offsets
}

# Register groups
#
# Each buffer or gate of the tree whose subtree clocks only the top's own
# registers, and at most leaf_trim_share of them, is a group. Largest first,
# a group whose mean lies more than leaf_trim_threshold ps from the mean
# over the top's own registers takes the size of its driver, among the
# cells of leaf_trim_cells of the same kind (BUF or ICG), that brings its
# mean nearest that mean. A group already sized as part of a larger one is
# judged again at its own place.
proc tree_group_sinks {inst} {
  set pins {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        return {}
      }
      if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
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

proc trim_leaf_groups {corner} {
  set block [ord::get_db_block]
  set reference [own_register_arrival $corner]
  set total [llength [all_registers -edge_triggered -clock_pins]]
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^clkbuf_} [$inst getName]] && ![regexp {^ICG} $master]} {
      continue
    }
    set sinks [tree_group_sinks $inst]
    if {![llength $sinks] || [llength $sinks] > $::leaf_trim_share * $total} {
      continue
    }
    lappend groups [list [llength $sinks] $inst $sinks]
  }
  set channel [open [report_file 4_cts.leaf_groups.rpt] w]
  puts $channel [format "top's own registers' mean %.1f ps at %s, groups of at most %d registers off it by over %.1f ps" \
    $reference $corner [expr {int($::leaf_trim_share * $total)}] $::leaf_trim_threshold]
  puts $channel [format "%-44s %6s %-24s %-24s %9s %9s" group sinks was now before_ps after_ps]
  foreach group [lsort -integer -decreasing -index 0 $groups] {
    lassign $group count inst sinks
    set before [expr {[mean_arrival $sinks $corner] - $reference}]
    if {abs($before) <= $::leaf_trim_threshold} {
      continue
    }
    set was [[$inst getMaster] getName]
    set kind [expr {[regexp {^ICG} $was] ? "ICG" : "BUF"}]
    set best $was
    set best_offset $before
    foreach cell $::leaf_trim_cells {
      if {![string match $kind* $cell] || $cell eq $was} {
        continue
      }
      replace_cell [$inst getName] $cell
      estimate_parasitics $::tree_estimate
      set offset [expr {[mean_arrival $sinks $corner] - $reference}]
      if {abs($offset) < abs($best_offset)} {
        set best $cell
        set best_offset $offset
      }
    }
    replace_cell [$inst getName] $best
    estimate_parasitics $::tree_estimate
    puts $channel [format "%-44s %6d %-24s %-24s %9.1f %9.1f" [$inst getName] $count $was $best $before $best_offset]
  }
  close $channel
}

# Insertion delay
#
# The root buffer, then the two buffers it drives, take in turn the cell
# among root_trim_cells that brings the mean over the top's own registers
# nearest the macro's planned insertion delay (clock_insertion, by corner),
# less what flat timing of the routed pair adds to the tree stage's
# estimate (clock_estimate_offset).
proc trim_insertion {corners} {
  set root [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]
  if {[llength $root] != 1} {
    error "clk drives [llength $root] pins, not one root buffer"
  }
  set root [[lindex $root 0] getInst]
  set branches {}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend branches [$iterm getInst]
    }
  }
  set channel [open [report_file 4_cts.insertion.rpt] w]
  puts $channel "insertion delay: $::clock_insertion, less the estimate's offset: $::clock_estimate_offset"
  puts $channel [format "%-12s %-24s %s" buffers cell [join [lmap corner $corners {format "%12s" ${corner}_mean_ps}]]]

  foreach {label buffers} [list root [list $root] branches $branches] {
    set best ""
    set best_error 1e9
    foreach cell $::root_trim_cells {
      foreach buffer $buffers {
        replace_cell [$buffer getName] $cell
      }
      estimate_parasitics $::tree_estimate
      set means {}
      set error 0.0
      foreach corner $corners {
        set mean [own_register_arrival $corner]
        lappend means $mean
        set aim [expr {[dict get $::clock_insertion $corner] - [dict get $::clock_estimate_offset $corner]}]
        set error [expr {$error + abs($mean - $aim)}]
      }
      puts $channel [format "%-12s %-24s %s" $label $cell [join [lmap mean $means {format "%12.1f" $mean}]]]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    foreach buffer $buffers {
      replace_cell [$buffer getName] $best
    }
    estimate_parasitics $::tree_estimate
    puts $channel "$label: $best"
  }
  close $channel
}

# The tree as the tree stage left it, kept out of every later repair, so
# that the routed tree keeps the tree stage's estimate
proc freeze_clock_tree {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^clkbuf_} [$inst getName]] || [regexp {^ICG} $master]} {
      lappend cells [get_cells [string map {\\ {}} [$inst getName]]]
    }
  }
  set_dont_touch $cells
  puts "clock tree kept as built: [llength $cells] buffers and gates"
}

# The SRAM's view as the tree builder reads it: a copy whose clock pins
# carry a clock tree path of sram_clock_advance ps, so that the tree builder
# brings each SRAM pin that much ahead of the registers, as it would a
# macro's own tree. Only the tree stage reads the copy.
proc sram_tree_view {path} {
  set source [lindex [dict get $::macro_views $::sram_master lib] 0]
  foreach name [regexp -all -inline {\$[A-Z_]+} $source] {
    set source [string map [list $name $::env([string range $name 1 end])] $source]
  }
  set channel [open $source]
  set text [read $channel]
  close $channel
  set delay [format %.4f [expr {$::sram_clock_advance / 1000.0}]]
  set arcs "\n        timing() {\n          timing_type : min_clock_tree_path;\n          timing_sense : positive_unate;\n"
  append arcs "          cell_rise(scalar) { values (\"$delay\"); }\n          cell_fall(scalar) { values (\"$delay\"); }\n        }\n"
  append arcs "        timing() {\n          timing_type : max_clock_tree_path;\n          timing_sense : positive_unate;\n"
  append arcs "          cell_rise(scalar) { values (\"$delay\"); }\n          cell_fall(scalar) { values (\"$delay\"); }\n        }"
  foreach pin $::sram_clock_pins {
    set at [string first "pin($pin)" $text]
    if {$at < 0} {
      error "$source: no pin $pin"
    }
    set at [string first "clock : true;" $text $at]
    set at [expr {$at + [string length "clock : true;"]}]
    set text [string range $text 0 $at-1]$arcs[string range $text $at end]
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  dict set ::macro_views $::sram_master lib $path
}
