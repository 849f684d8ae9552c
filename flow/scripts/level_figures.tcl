# Figures of one level's saved database at one corner
#
# Environment: FIGURES_DB, FIGURES_SPEF, FIGURES_SDC, FIGURES_CORNER,
# FIGURES_LIBS (macro Liberty files), FIGURES_OUT, PLATFORM_DIR, THREADS

source flow/common/libraries.tcl

set corner $::env(FIGURES_CORNER)
set spef $::env(FIGURES_SPEF)
set_thread_count $::env(THREADS)

read_db $::env(FIGURES_DB)
foreach lib [concat [liberty_files $corner {LVT RVT SLVT}] $::env(FIGURES_LIBS)] {
  read_liberty $lib
}
# Extracted wires where the stage has them, else the placement estimate.
# The parasitics go in ahead of the constraints, since the port budgets'
# reference register is chosen on the wires loaded when they are read.
set wires "estimated from placement"
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted"
}
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
if {$wires ne "extracted"} {
  source [wire_rc_file]
  estimate_parasitics -placement
}

# Cells
set block [ord::get_db_block]
set counts [dict create cells 0 physical 0 macros 0 flops 0 gates 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts cells
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  } elseif {[regexp {^ICG} $name]} {
    dict incr counts gates
  }
  if {![regexp {^(FILLER|DECAP)} $name]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
set logic [expr {[dict get $counts cells] - [dict get $counts physical] - [dict get $counts macros]}]

# Clock latency at the level's own flip-flops, midway between early and late
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early ne "" && $late ne ""} {
    lappend latencies [expr {($early + $late) / 2.0}]
  }
}

set channel [open $::env(FIGURES_OUT) w]
puts $channel "wires $wires"
puts $channel "cells [dict get $counts cells]"
puts $channel "logic $logic"
puts $channel "flops [dict get $counts flops]"
puts $channel "clock_gates [dict get $counts gates]"
puts $channel "macros [dict get $counts macros]"
puts $channel "physical [dict get $counts physical]"
puts $channel [format "utilization %.3f" $utilization]
if {[llength $latencies]} {
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $channel "clocked [llength $latencies]"
  puts $channel [format "latency_min_ps %.1f" $low]
  puts $channel [format "latency_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  puts $channel [format "latency_max_ps %.1f" $high]
  puts $channel [format "skew_ps %.1f" [expr {$high - $low}]]
}
close $channel
