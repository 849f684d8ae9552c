# Top level global route and repair on its wires

source flow/common/setup.tcl
source $level_dir/macros.tcl
source $level_dir/clock.tcl

load_stage 4_cts $repair_corners $all_vts

set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_top_constraints_after_tree
freeze_clock_tree

# The global router takes fewer tracks than there are, so that it spreads
# the spine's wires before the detailed router runs out of them
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

# Overflow stops the stage, with the map in the congestion report
global_route -congestion_report_file [report_file 5_1_global.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corner_slack 5_1_global_before $repair_corners
report_clock_balance 5_1_global_before $repair_corners

# Repair on the global routes
#
# No repair_design here. On the global routes it buffered some 10,000
# nets of the spine against what routing might add, and the centre of the
# spine could then not be routed. The tree stage's repair_design holds the
# limits, and sign-off's electrical check judges them on the routed wires.
# SLVT only on the paths that still fail, as in the tree stage.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack -max] < 0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells $dont_use]
  repair_timing -setup -setup_margin $setup_margin -few_cells
}
repair_hold_both_modes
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
report_clock_balance 5_1_global $repair_corners
