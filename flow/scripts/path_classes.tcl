# Setup slack by path class at SS in functional mode, for the macro flat
# (tiles as their routed netlists and parasitics) or for the tile alone
#
# Environment: CLASS_SIDE (flat, tile), CLASS_SDC, CLASS_REPORT,
# TILE_NETLIST, TILE_SPEF, and TOP_NETLIST and TOP_SPEF for the flat side

source flow/common/libraries.tcl

set side $::env(CLASS_SIDE)
set sdc $::env(CLASS_SDC)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set_thread_count $::env(THREADS)

foreach lib [liberty_files SS {LVT RVT SLVT}] {
  read_liberty $lib
}

# Design and parasitics
if {$side eq "flat"} {
  set top_netlist $::env(TOP_NETLIST)
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design -hier tfu
  read_spef $::env(TOP_SPEF)
  set channel [open $top_netlist]
  set matches [regexp -all -inline -line {^\s*tfu_tile\s+\\?(\S+)\s*\(} [read $channel]]
  close $channel
  foreach {match tile} $matches {
    read_spef -path $tile $tile_spef
  }
} else {
  read_verilog $tile_netlist
  link_design tfu_tile
  read_spef $tile_spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Class of a path from its start and end pins. A tile's own paths are
# split by the unit that the endpoint lies in.
proc path_class {start end} {
  set tile {(g_tile\[\d+\]\.u_tile[./])?}
  if {[regexp {/(E|ENA|SE)$} $end] && [regexp {u_icg|_gate} $end]} {
    return "clock gate enable"
  }
  if {![string match */* $start]} {
    return "input port to [expr {[string match g_tile* $end] || $::side eq {tile} ? {tile} : {top}}]"
  }
  if {![string match */* $end]} {
    return "to output port"
  }
  if {[string match *u_regfile* $start]} {
    return "SRAM read to [expr {[string match g_tile* $end] ? {tile} : {top}}]"
  }
  if {[string match *u_regfile* $end]} {
    return "into SRAM"
  }
  if {[string match g_tile* $end] && ![string match g_tile* $start]} {
    return "top to tile"
  }
  if {[string match g_tile* $start] && ![string match g_tile* $end]} {
    return "tile to top"
  }
  if {[string match *u_srgb* $end]} {
    return "tile sRGB"
  }
  if {[string match *u_unpack* $end] || [string match *u_to_half* $end]} {
    return "tile unpack"
  }
  if {[string match *u_swizzle* $end] || [string match *u_out_buffer* $end]} {
    return "tile swizzle and output"
  }
  if {[string match *u_lane* $end] || [string match *u_out_buffer* $end]} {
    return "tile lane, other"
  }
  if {[string match *u_xbar* $end]} {
    return "crossbar"
  }
  return "top, other"
}

# Worst path of every endpoint within 150 ps of failing
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 150]
array set worst {}
array set failing {}
array set example {}
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set class [path_class $start $end]
  set slack [expr {[$path slack] * 1e12}]
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  if {![info exists failing($class)]} {
    set failing($class) 0
  }
  if {$slack < 0} {
    incr failing($class)
  }
}

set lines [list "setup at SS, func, $side, constraints $sdc" \
  [format "%-26s %9s %8s  %s" class worst_ps failing "worst path"]]
foreach class [lsort [array names worst]] {
  lappend lines [format "%-26s %9.1f %8d  %s" $class $worst($class) $failing($class) $example($class)]
}
lappend lines [format "worst slack %.1f ps, %d endpoints failing" [sta::worst_slack -max] \
  [sta::endpoint_violation_count max]]
set channel [open $::env(CLASS_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
