# Pin timing of a level's timing model, or of the netlists and parasitics
# that it stands for, at one corner

source flow/common/libraries.tcl

set session $::env(MODEL_SESSION)
set view $::env(MODEL_VIEW)
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set work [file dirname $::env(MODEL_TSV)]
set top tfu
set tile tfu_tile
set_thread_count $::env(THREADS)

# A session that fails leaves its reason where its pin table would be
proc fail {message} {
  puts "FAIL $message"
  set channel [open $::env(MODEL_TSV) w]
  puts $channel "# fail $message"
  close $channel
  exit 1
}

set read_files {}
proc need {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  lappend ::read_files "$path [clock format [file mtime $path] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]"
  return $path
}

# Libraries of one corner. The SRAM has a typical view alone.
foreach lib [liberty_files $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_liberty [need $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib]
if {$view eq "model"} {
  read_liberty [need $::env(MODEL_LIB)]
}

# A model's views hold a copy of the netlist that it was written from, which
# must be the netlist timed against it
if {$view eq "model" && [info exists ::env(MODEL_NETLIST)]} {
  set netlist [need [expr {$session eq $top ? $::env(TOP_NETLIST) : $::env(TILE_NETLIST)}]]
  set texts {}
  foreach path [list [need $::env(MODEL_NETLIST)] $netlist] {
    set channel [open $path]
    lappend texts [read $channel]
    close $channel
  }
  if {[lindex $texts 0] ne [lindex $texts 1]} {
    fail "$::env(MODEL_LIB) was written beside $::env(MODEL_NETLIST), which differs from $netlist"
  }
}

# Design
#
# In context the top keeps the tiles, as their model or as hierarchical
# instances of their netlist. A level alone is either its netlist or a
# wrapper around one instance of its model, with the same ports.
if {$session eq "context" && $view eq "model"} {
  read_verilog [need $::env(TOP_NETLIST)]
  link_design $top
} elseif {$view eq "netlist" && $session ne $tile} {
  read_verilog [need $::env(TILE_NETLIST)]
  read_verilog [need $::env(TOP_NETLIST)]
  link_design -hier $top
} elseif {$view eq "netlist"} {
  read_verilog [need $::env(TILE_NETLIST)]
  link_design $tile
} else {
  set netlist [need [expr {$session eq $top ? $::env(TOP_NETLIST) : $::env(TILE_NETLIST)}]]
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set header [string range $text 0 [string first endmodule $text]]
  set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $header]
  set ports [lmap {match direction range name} $declarations {set name}]
  set wrapper $work/${session}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${session}_wrapper ([join $ports {, }]);"
  foreach {match direction range name} $declarations {
    puts $channel "  $direction $range$name;"
  }
  puts $channel "  $session u_model ([join [lmap name $ports {format .%s(%s) $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${session}_wrapper
}

# Parasitics ahead of the constraints, as sign-off reads them: the top's
# own, and the tile's on each copy
#
# Parasitics extracted from another layout than the netlist's stage, or
# naming a pin or node that the netlist lacks, fail the session: read_spef
# only warns, and the arcs would then be timed on wires of an earlier
# layout. The extraction leaves the digest of the DEF it read beside the
# parasitics (flow/scripts/extract.tcl), and the netlist's stage wrote its
# DEF beside it, so the two are compared by content, not by file dates,
# which a rerun of unchanged stages leaves out of order.
proc read_parasitics {spef netlist args} {
  set source [need $spef.source]
  set def [need [file rootname $netlist].def]
  set channel [open $source]
  set recorded [lindex [split [read $channel]] 0]
  close $channel
  if {![regexp {^[0-9a-f]{64}$} $recorded]} {
    fail "$source holds no DEF digest"
  }
  if {$recorded ne [lindex [exec sha256sum $def] 0]} {
    fail "$spef was extracted from another layout than $def"
  }
  tee -variable messages [list read_spef {*}$args [need $spef]]
  if {[regexp {has no (pin|node)|not found} $messages]} {
    fail "$spef does not match $netlist"
  }
}

set tiles [get_cells -quiet -filter "ref_name == $tile" *]
if {$session ne $tile && !($session eq $top && $view eq "model")} {
  read_parasitics $::env(TOP_SPEF) $::env(TOP_NETLIST)
}
if {$view eq "netlist" && $session eq $tile} {
  read_parasitics $::env(TILE_SPEF) $::env(TILE_NETLIST)
} elseif {$view eq "netlist"} {
  foreach instance $tiles {
    read_parasitics $::env(TILE_SPEF) $::env(TILE_NETLIST) -path [get_full_name $instance]
  }
}

# Constraints
#
# In context both views read the top's constraints of the mode after the
# tree. The model's session writes them out as resolved, with the port
# budgets' reference pin, and the netlist's session reads that file, so
# that both count the budgets from the same register.
set channel [open [need $::env(MODEL_SDC)]]
set sdc_text [read $channel]
close $channel
set ::clock_tree_built 1
if {$session eq "context"} {
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(MODEL_SDC_OUT)]} {
    write_sdc -no_timestamp $::env(MODEL_SDC_OUT)
  }
} else {
  # A level alone takes its own SDC with every port budget at 0 against
  # the clock. The tile's drivers and loads give way to those it sees in
  # the top, which are set below tile by tile.
  set dropped {^\s*source\M|at_mean_arrival|^\s*set_(input|output)_delay\M}
  if {[info exists ::env(MODEL_SLEWS)]} {
    append dropped {|^\s*set_(driving_cell|load)\M}
  }
  set kept [lsearch -all -inline -not -regexp [split $sdc_text \n] $dropped]
  set sdc $work/${session}_${view}_${corner}_$mode.sdc
  set channel [open $sdc w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $sdc
  set clock_port [get_property [lindex [all_clocks] 0] sources]
  set_input_delay 0 -clock [lindex [all_clocks] 0] [delete_from_list [all_inputs] $clock_port]
  set_output_delay 0 -clock [lindex [all_clocks] 0] [all_outputs]
  set_propagated_clock [all_clocks]
}
set clock [lindex [all_clocks] 0]
set clock_name [get_full_name [get_property $clock sources]]

# Rows
#
# One row for every pin of a block: slack, arrival, required time and slew,
# each late and early, rising and falling, and in the model the capacitance
# on the pin's net. A hierarchical pin carries its net driver's arrival and
# slew. One row for the block's clock input: the clock at the driver of its
# net and at the net's loads in the block, and the net's capacitance.
set scene [lindex [sta::scenes] 0]
set figures {}
foreach delay {max min} {
  foreach edge {rise fall} {
    foreach quantity {slack arrival required slew} {
      lappend figures ${quantity}_${delay}_$edge
    }
  }
}

proc pin_row {name pin {capacitance -}} {
  set values [lmap figure $::figures {get_property $pin $figure}]
  return [join [list pin $name [get_property $pin direction] {*}$values $capacitance] \t]
}

proc clock_row {name outer inner} {
  set driver [lindex [get_pins -quiet -of_objects $outer -filter "direction == output && is_hierarchical == 0"] 0]
  if {$driver eq ""} {
    set driver [lindex [get_ports -of_objects $outer] 0]
  }
  set loads [get_pins -of_objects $inner -filter "direction == input && is_hierarchical == 0"]
  set early [tcl::mathfunc::min {*}[lmap load $loads {get_property $load arrival_min_rise}]]
  set late [tcl::mathfunc::max {*}[lmap load $loads {get_property $load arrival_max_rise}]]
  set slew [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max_rise}]]
  return [join [list clock $name [get_full_name $driver] [get_property $driver arrival_min_rise] \
                  [get_property $driver arrival_max_rise] [get_property $driver slew_max_rise] \
                  $early $late $slew [expr {[$outer capacitance $::scene max] * 1e15}]] \t]
}

set rows {}
set worst {}
if {$session eq "context"} {
  foreach instance $tiles {
    set prefix [get_full_name $instance]
    foreach pin [get_pins $prefix/*] {
      set capacitance -
      if {$view eq "model"} {
        set capacitance [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
      }
      lappend rows [pin_row [get_full_name $pin] $pin $capacitance]
    }
    # The tile's clock pin has the name of the top's clock port
    set outer [get_nets -of_objects [get_pins $prefix/$clock_name]]
    set inner [expr {$view eq "model" ? $outer : [get_nets $prefix/$clock_name]}]
    lappend rows [clock_row $prefix/$clock_name $outer $inner]
  }
} elseif {![info exists ::env(MODEL_SLEWS)]} {
  foreach port [concat [all_inputs] [all_outputs]] {
    lappend rows [pin_row [get_full_name $port] $port]
  }
  set net [get_nets -of_objects [get_ports $clock_name]]
  lappend rows [clock_row $clock_name $net $net]
} else {
  # The tile alone, once for every copy in the top, with the slews and
  # loads that the copy's model sees there. An output's load leaves out
  # the model pin's own capacitance.
  set channel [open [need $::env(MODEL_SLEWS)]]
  set context {}
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "pin"} {
      dict set context [lindex $fields 1] $fields
    }
  }
  close $channel
  if {![dict size $context]} {
    fail "$::env(MODEL_SLEWS) holds no pin"
  }
  set copies [lsort -unique [lmap name [dict keys $context] {file dirname $name}]]
  set slew_columns {}
  foreach figure $figures {
    if {[regexp {^slew_(max|min)_(rise|fall)$} $figure -> delay edge]} {
      lappend slew_columns [expr {[lsearch $figures $figure] + 3}] -$edge -$delay
    }
  }
  set own_capacitance {}
  if {$view eq "model"} {
    foreach port [all_outputs] {
      set library_port [get_property [get_pins u_model/[get_full_name $port]] liberty_port]
      dict set own_capacitance [get_full_name $port] [expr {[$library_port capacitance rise max] * 1e15}]
    }
  }
  foreach copy $copies {
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {![dict exists $context $copy/$name]} {
        fail "no pin $copy/$name in $::env(MODEL_SLEWS)"
      }
      set fields [dict get $context $copy/$name]
      if {[get_property $port direction] eq "input"} {
        foreach {column edge delay} $slew_columns {
          set_input_transition $edge $delay [lindex $fields $column] $port
        }
        continue
      }
      set load [lindex $fields end]
      if {$view eq "model"} {
        set load [expr {$load - [dict get $own_capacitance $name]}]
      }
      set_load [expr {max($load, 0.0)}] $port
    }
    foreach port [concat [all_inputs] [all_outputs]] {
      lappend rows [pin_row $copy/[get_full_name $port] $port]
    }
    set net [get_nets -of_objects [get_ports $clock_name]]
    lappend rows [clock_row $copy/$clock_name $net $net]
    lappend worst [list [sta::worst_slack -max] [sta::worst_slack -min]]
  }
}
if {![llength $worst]} {
  set worst [list [list [sta::worst_slack -max] [sta::worst_slack -min]]]
}

# Uncertainty as the constraints give it, for the arcs' values
set uncertainty {setup 0 hold 0}
foreach check {setup hold} {
  if {[regexp "set_clock_uncertainty\\s+-$check\\s+(\[0-9.\]+)" $sdc_text -> value]} {
    dict set uncertainty $check $value
  }
}

set channel [open $::env(MODEL_TSV).new w]
puts $channel "# session $session"
puts $channel "# view $view"
puts $channel "# corner $corner"
puts $channel "# mode $mode"
puts $channel "# period [get_property $clock period]"
puts $channel "# setup_uncertainty [dict get $uncertainty setup]"
puts $channel "# hold_uncertainty [dict get $uncertainty hold]"
puts $channel "# worst_setup [tcl::mathfunc::min {*}[lmap pair $worst {lindex $pair 0}]]"
puts $channel "# worst_hold [tcl::mathfunc::min {*}[lmap pair $worst {lindex $pair 1}]]"
foreach input $read_files {
  puts $channel "# input $input"
}
puts $channel [join [concat kind name direction $figures capacitance] \t]
puts $channel [join $rows \n]
puts $channel "# end"
close $channel
file rename -force $::env(MODEL_TSV).new $::env(MODEL_TSV)
puts "[llength $rows] rows in $::env(MODEL_TSV)"
