# Tile clock tree, and repair at both corners

source flow/common/setup.tcl

load_stage 3_repair $repair_corners $all_vts

set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Tree from the clock pin
if {![run_hook clock_tree_synthesis]} {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
}
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets against the tree
read_constraints_after_tree
free_case_ports $case_free_ports
estimate_parasitics -placement
report_clock_skew > [report_file 4_cts.skew_before.rpt]

# Setup first, then hold with its margin, SLVT only if setup still fails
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
check_placement

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
check_slvt_share $slvt_stop

save_stage 4_cts
report_stage 4_cts
report_corner_slack 4_cts $repair_corners
report_clock_skew > [report_file 4_cts.skew.rpt]
