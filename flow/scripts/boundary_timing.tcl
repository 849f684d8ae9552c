# The tile's worst endpoints alone, then the same paths in each copy flat in the top

source flow/common/libraries.tcl

set side $::env(BOUNDARY_SIDE)
set corner $::env(BOUNDARY_CORNER)
set mode $::env(BOUNDARY_MODE)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set count $::env(BOUNDARY_COUNT)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set_thread_count $::env(THREADS)
file delete $::env(BOUNDARY_OUT)

set inputs [list $tile_netlist $tile_spef]
if {$side eq "flat"} {
  set top_netlist $::env(TOP_NETLIST)
  set top_spef $::env(TOP_SPEF)
  lappend inputs $top_netlist $top_spef $::env(BOUNDARY_ENDPOINTS)
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}

set lines [list "# $side $corner $mode" "# tile netlist $tile_netlist" "# tile parasitics $tile_spef"]

foreach lib [liberty_files $corner {LVT RVT SLVT}] {
  read_liberty $lib
}

# Parasitics ahead of the constraints on both sides, as in sign-off,
# because the port budgets pick their reference register from the clock
# arrivals on the extracted wires
if {$side eq "alone"} {
  read_verilog $tile_netlist
  link_design tfu_tile
  read_spef $tile_spef
  set ::clock_tree_built 1
  read_sdc $constraints/tfu_tile_$mode.sdc
  set_propagated_clock [all_clocks]
  lappend lines "# constraints $constraints/tfu_tile_$mode.sdc"
}

# The pair loaded as flat timing loads it, the tile's parasitics on each copy
if {$side eq "flat"} {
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
  set ::clock_tree_built 1
  read_sdc $constraints/tfu_$mode.sdc
  set_propagated_clock [all_clocks]
  lappend lines "# top netlist $top_netlist" "# top parasitics $top_spef" "# constraints $constraints/tfu_$mode.sdc" \
    "# copies [join $tiles { }]"
}

# Times in ps: slack, data arrival, data required and the removed clock
# pessimism of a path end
proc path_times {path} {
  lmap value [list [$path slack] [$path data_arrival_time] [$path data_required_time] [$path check_crpr]] {
    format %.3f [sta::time_sta_ui $value]
  }
}

# Worst path of every endpoint, split by where it starts. Output ports are
# left out, since flat they are no endpoints.
if {$side eq "alone"} {
  foreach {check delay} {setup max hold min} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set end [$path endpoint]
      if {[$end is_top_level_port]} {
        continue
      }
      set name [get_full_name $end]
      set slack [$path slack]
      if {[dict exists $ends $name] && [lindex [dict get $ends $name] 0] <= $slack} {
        continue
      }
      dict set ends $name [list $slack $path]
    }
    set ranked [lsort -real -index 1 [lmap {name entry} $ends {list $name {*}$entry}]]
    foreach kind {register port} {
      set listed 0
      foreach entry $ranked {
        lassign $entry name slack path
        set start [$path startpoint]
        set from_port [$start is_top_level_port]
        if {$from_port != ($kind eq "port") || $listed == $count} {
          continue
        }
        set origin [expr {$from_port ? [get_full_name $start] : [get_full_name [get_cells -of_objects $start]]}]
        lappend lines [join [list $check $kind $name $origin {*}[path_times $path]] \t]
        incr listed
      }
    }
  }
}

# The same paths in every copy: from the same register for a register's
# endpoint, from anywhere for a port's
if {$side eq "flat"} {
  set channel [open $::env(BOUNDARY_ENDPOINTS)]
  set listed [split [string trim [read $channel]] \n]
  close $channel
  foreach line $listed {
    if {[string match #* $line] || $line eq "end"} {
      continue
    }
    lassign [split $line \t] check kind name origin
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach tile $tiles {
      set end [sta::find_pin $tile/$name]
      set range [list -to $end]
      if {$kind eq "register"} {
        set range [list -from [sta::find_instance $tile/$origin] {*}$range]
      }
      set start -
      if {"NULL" in $range || "" in $range} {
        set times {missing - - -}
      } else {
        set path [lindex [find_timing_paths {*}$range -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path ne ""} {
          set times [path_times $path]
          set start [get_full_name [$path startpoint]]
        } else {
          # An input that the top ties off (lane_slot of the second lane)
          # leaves its endpoints without a path
          set times [list [expr {[sta::pin_sim_logic_value $end] in {0 1} ? "constant" : "none"}] - - -]
        }
      }
      lappend lines [join [list $check $kind $tile $name $start {*}$times] \t]
    }
  }
}

lappend lines end
set channel [open $::env(BOUNDARY_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "$side session at $corner in $mode mode: [expr {[llength $lines] - 1}] lines in $::env(BOUNDARY_OUT)"
