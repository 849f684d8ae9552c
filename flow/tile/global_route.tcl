# Tile global route and repair on its wires

source flow/common/setup.tcl

load_stage 4_cts $repair_corners $all_vts

set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
read_constraints_after_tree
free_case_ports $case_free_ports

# Overflow stops the stage, with the map in the congestion report
global_route -congestion_report_file [report_file 5_1_global.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corner_slack 5_1_global_before $repair_corners

# Repair on the global routes
global_route -start_incremental
if {![run_hook repair_design]} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack -max] < $setup_margin} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells $dont_use]
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_global.congestion.rpt]
check_placement

# Fill before the detailed route, which then routes around the decaps' metal
filler_placement $fill_cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -global_routing
check_slvt_share $slvt_stop
check_antennas -report_file [report_file 5_1_global.antenna.rpt]

save_stage 5_1_global
report_stage 5_1_global
report_corner_slack 5_1_global $repair_corners
