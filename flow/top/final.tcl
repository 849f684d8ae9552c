# Top level final database, after an ECO round on the routed wires

source flow/common/setup.tcl
source $level_dir/macros.tcl
source $level_dir/clock.tcl

load_stage 5_2_route $repair_corners $all_vts

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_top_constraints_after_tree
freeze_clock_tree

# Input ports that the repairs left meeting logic get their buffer back,
# since every switching port needs a cell of its own
set block [ord::get_db_block]
set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare [$bterm getNet]
      break
    }
  }
}
set port_buffer_cell BUFx2_ASAP7_75t_R
if {[llength $bare]} {
  remove_fillers
  global_route -start_incremental
  foreach net $bare {
    puts "port [[lindex [$net getBTerms] 0] getName] gets its buffer back"
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer -net_name port_net
  }
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
}

# Markers that the route left are cleared first, since shorts stop the
# extraction
set markers [router_markers [report_file 5_2_route.drc_check.rpt]]
if {$markers > 0 || [llength $bare]} {
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [report_file 6_final.drc_first.rpt]
  set markers [router_markers [report_file 6_final.drc_first_check.rpt]]
}
read_extracted $results/6_final.spef

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d router markers" $setup $hold $markers]

if {$setup < $setup_margin / 2.0 || $hold < $hold_margin / 2.0 || $markers > 0} {
  if {![run_hook repair_routed]} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
      -output_drc [report_file 6_final.drc.rpt]
  }
  check_placement
  check_slvt_share $slvt_stop
  set markers [router_markers [report_file 6_final.drc_check.rpt]]
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file [report_file 6_final.antenna.rpt]

save_stage 6_final
report_routed 6_final $repair_corners $markers
report_clock_balance 6_final $repair_corners
