# Flat timing across the hierarchy: the top with every tile as its routed
# netlist and parasitics, one corner and one mode a session
#
# Environment: FLAT_CORNER (SS, TT, FF), FLAT_MODE (func, shift), TOP_NETLIST,
# TOP_SPEF, TILE_NETLIST, TILE_SPEF, FLAT_REPORT, PLATFORM_DIR, THREADS, and
# FLAT_SDC in place of the mode's constraints, FLAT_SETUP_BOUND,
# FLAT_HOLD_BOUND and FLAT_SRAM_GATES

source flow/common/libraries.tcl

set corner $::env(FLAT_CORNER)
if {$corner ni {SS TT FF}} {
  puts "FAIL corner $corner, expected SS, TT or FF"
  exit 1
}
set mode $::env(FLAT_MODE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
set_thread_count $::env(THREADS)

set lines [list "flat timing of tfu at $corner in $mode mode"]
set faults {}

# Liberty of one corner and no LEF. Linked from Liberty alone, the design
# keeps the tiles as hierarchical instances, which read_spef -path needs.
# Fill and tap cells then become empty boxes.
foreach lib [liberty_files $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_liberty $sram_lib

# Both levels' netlists
foreach netlist [list $tile_netlist $top_netlist] {
  if {![file exists $netlist]} {
    puts "FAIL no netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design -hier tfu

set channel [open $top_netlist]
set matches [regexp -all -inline -line {^\s*tfu_tile\s+\\?(\S+)\s*\(} [read $channel]]
close $channel
set tiles [lsort -dictionary [lmap {match name} $matches {set name}]]
lappend lines "top netlist $top_netlist" "tile netlist $tile_netlist, [llength $tiles] copies"
if {[llength $tiles] != 8} {
  lappend faults "[llength $tiles] tiles in the top netlist, expected 8"
}

# Parasitics: the tile's SPEF on each copy. A top without its own SPEF is
# timed on pin loads alone and fails.
if {[file exists $top_spef]} {
  read_spef $top_spef
  lappend lines "top parasitics $top_spef"
} else {
  lappend lines "top parasitics none, its wires count as ideal"
  lappend faults "no parasitics for the top ($top_spef)"
}
if {![file exists $tile_spef]} {
  puts "FAIL no tile parasitics $tile_spef"
  exit 1
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
lappend lines "tile parasitics $tile_spef on each copy"

# Constraints after the tree and the parasitics, so that port budgets count
# from the mean arrival at every register, the tiles' included, on the
# extracted wires. Read ahead of the SPEF, they took a reference register
# chosen on unextracted wires.
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set sdc $constraints/tfu_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
lappend lines "constraints $sdc" ""

# Slack, with setup judged at the slow corner and hold at both, against
# FLAT_SETUP_BOUND and FLAT_HOLD_BOUND (ps, default 0)
set bounds [dict create setup 0.0 hold 0.0]
foreach {check name} {setup FLAT_SETUP_BOUND hold FLAT_HOLD_BOUND} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set bounds $check $::env($name)
  }
}
lappend lines [format "bounds: setup %.1f ps at SS, hold %.1f ps" [dict get $bounds setup] [dict get $bounds hold]]
lappend lines [format "%-6s %10s %10s %8s  %s" check worst_ps tns_ps failing "worst path"]
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  set tns [expr {$delay eq "max" ? [format %.1f [sta::total_negative_slack -max]] : "-"}]
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
  set ends "-"
  if {$path ne ""} {
    set ends "[get_full_name [$path startpoint]] to [get_full_name [$path endpoint]]"
  }
  lappend lines [format "%-6s %10.1f %10s %8d  %s" $check $worst $tns $failing $ends]
  set bound [dict get $bounds $check]
  if {($check eq "hold" || $corner eq "SS") && $worst < $bound} {
    lappend faults [format "%s slack %.1f ps at %s in %s mode, under %.1f ps" $check $worst $corner $mode $bound]
  }
}

# Clock latency at the registers, midway between early and late arrival,
# for the top's own registers and the tiles'
proc clock_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc latency_row {label values width} {
  if {![llength $values]} {
    return [format "%-${width}s %9d" $label 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-${width}s %9d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
}

foreach group {all own tiles} {
  set latencies($group) {}
}
set register_latency [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set latency [clock_latency $pin]
  if {$latency eq ""} {
    continue
  }
  dict set register_latency $name $latency
  lappend latencies(all) $latency
  lappend latencies([expr {[string match g_tile* $name] ? "tiles" : "own"}]) $latency
}
lappend lines "" [format "%-22s %9s %8s %8s %8s %8s" "clock latency" registers min_ps mean_ps max_ps skew_ps]
foreach {group label} {own "top's own registers" tiles "tiles' registers" all "all registers"} {
  lappend lines [latency_row $label $latencies($group) 22]
}
if {![llength $latencies(tiles)]} {
  lappend faults "no register of a tile has a clock arrival"
}

# Registers behind the SRAMs' read and write clock gates, traced from each
# gate's output through the clock buffers and inverters to the clock pins
set sram_gates [expr {[info exists ::env(FLAT_SRAM_GATES)] && $::env(FLAT_SRAM_GATES) ne "" ?
                      $::env(FLAT_SRAM_GATES) : "u_read_gate u_write_gate"}]
set frontier {}
foreach cell [get_cells -quiet g_ram*] {
  if {[regexp {^g_ram\[[0-9]+\]\.u_ram\.([^.]+)\.} [get_full_name $cell] -> gate] && $gate in $sram_gates} {
    lappend frontier {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
if {![llength $frontier]} {
  lappend faults "no SRAM clock gate ($sram_gates) in the top netlist"
}
set visited [dict create]
set gated [dict create]
while {[llength $frontier]} {
  set frontier [lassign $frontier driver]
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    if {[dict exists $register_latency $name]} {
      dict set gated $name [dict get $register_latency $name]
      continue
    }
    set master [get_lib_cells -quiet -of_objects [get_cells -of_objects $load]]
    if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
      lappend frontier {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    }
  }
}
set off_gates [dict values [dict filter $register_latency script {name latency} {
  expr {![dict exists $gated $name]}
}]]

# The SRAMs' own clock pins
set sram_latencies {}
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {rclk wclk}} {
      continue
    }
    set latency [clock_latency $pin]
    if {$latency eq ""} {
      lappend faults "no clock arrival at [get_full_name $pin]"
    } else {
      lappend sram_latencies $latency
    }
  }
}
if {[llength $srams] != 8} {
  lappend faults "[llength $srams] SRAMs in the top netlist, expected 8"
}

lappend lines "" [format "%-28s %9s %8s %8s %8s %8s" "clock latency, SRAM gates" count min_ps mean_ps max_ps skew_ps]
lappend lines [latency_row "registers off the SRAM gates" $off_gates 28]
lappend lines [latency_row "registers on the SRAM gates" [dict values $gated] 28]
lappend lines [latency_row "SRAM clock pins" $sram_latencies 28]
if {![dict size $gated]} {
  lappend faults "no register is clocked through the SRAM clock gates ($sram_gates)"
}

foreach fault $faults {
  lappend lines "FAIL $fault"
}
lappend lines [expr {[llength $faults] ? "FAIL flat timing at $corner in $mode mode" : "PASS flat timing at $corner in $mode mode"}]

set channel [open $::env(FLAT_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $faults] ? 1 : 0}]
