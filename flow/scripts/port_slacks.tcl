# Worst setup and hold slack of each tile port, the tile alone at one corner
#
# The tile is timed as its sign-off times it: its netlist, its extraction
# and its functional constraints, drivers and loads included. An input's
# slack is the worst over the paths that start at it, an output's over the
# paths that end at it. flow/scripts/budget_views.py takes these slacks to
# write the budget views with which the top is laid out.

source flow/common/libraries.tcl

set corner $::env(SLACK_CORNER)
set netlist $::env(SLACK_NETLIST)
set spef $::env(SLACK_SPEF)
set sdc $::env(SLACK_SDC)
set table $::env(SLACK_TABLE)
set_thread_count $::env(THREADS)
file delete $table

foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
foreach lib [liberty_files $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_verilog $netlist
link_design tfu_tile
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc worst_slack {side delay port} {
  set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
               -unique_paths_to_endpoint]
  set worst ""
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" || abs($worst) > 1e6 ? "-" : [format %.3f $worst]}]
}

set clock_ports [lmap source [[lindex [all_clocks] 0] sources] {get_full_name $source}]
set lines [list "# tile port slacks at $corner in func mode" "# netlist $netlist" "# parasitics $spef" \
             "# constraints $sdc" [join {port direction setup_ps hold_ps} \t]]
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set setup [worst_slack $side max [get_ports $port]]
  set hold [worst_slack $side min [get_ports $port]]
  if {$setup ne "-" || $hold ne "-"} {
    incr timed
  }
  lappend lines [join [list $port [expr {$direction eq "input" ? "in" : "out"}] $setup $hold] \t]
}
if {!$timed} {
  puts "FAIL no port of $netlist has a timed path"
  exit 1
}

set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts "port slacks: [expr {[llength $lines] - 5}] ports, $timed timed, in $table"
