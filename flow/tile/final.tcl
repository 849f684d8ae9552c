# Tile final database

source flow/common/setup.tcl

load_stage 5_2_route $repair_corners $all_vts

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
read_constraints_after_tree
free_case_ports $case_free_ports
read_extracted $results/5_2_route.spef

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set markers [router_markers [report_file 5_2_route.drc_check.rpt]]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d router markers" $setup $hold $markers]

# ECO round on the routed wires, where slack or the router's markers call
# for one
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
