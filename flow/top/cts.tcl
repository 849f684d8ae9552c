# Top level clock tree, and repair at both corners

source flow/common/setup.tcl
source $level_dir/macros.tcl
source $level_dir/clock.tcl

if {$sram_clock_advance > 0} {
  sram_tree_view $results/fakeregfile_128x64.tree.lib
}
load_stage 3_repair $repair_corners $all_vts

set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_tree_wire_layer
estimate_parasitics -placement

# Tree from the clock pin
#
# Each SRAM clock pin hangs behind its own clock gate, which the tree
# builder balances like any register, so the SRAMs need no macro tree and
# no pins are taken off. The tiles sit on the root net, and their pins come
# early by the insertion delay in their view.
if {![run_hook clock_tree_synthesis]} {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
}
set_propagated_clock [all_clocks]
detailed_placement

# The tree on global routes
#
# Placement estimates read the routed tree 7 to 17 ps early at SS, and by
# different amounts on its branches, so the gates, the root and the tiles'
# branch are set on a global route of the whole design, which reads the
# routed tree within a few ps.
read_top_constraints_after_tree
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
set tree_estimate -global_routing
global_route -congestion_report_file [report_file 4_cts.congestion.rpt]
estimate_parasitics -global_routing

# Clock gates up the tree, then the tiles' branch, the root and the tiles'
# branch again, and last the groups of the top's registers, by plan
global_route -start_incremental
advance_clock_gates [lindex $repair_corners 0]
global_route -end_incremental -congestion_report_file [report_file 4_cts.congestion.rpt]
estimate_parasitics -global_routing
trim_tile_branch $repair_corners
trim_insertion $repair_corners
trim_tile_branch $repair_corners 4_cts.tile_branch_after.rpt
trim_leaf_groups [lindex $repair_corners 0]
freeze_clock_tree
report_clock_skew > [report_file 4_cts.skew_before.rpt]
report_clock_balance 4_cts_before $repair_corners
report_corner_slack 4_cts_before $repair_corners
estimate_parasitics -placement

# Setup, SLVT only if it still fails, and then only on the failing paths
# (-few_cells): sizing all cells together, the SLVT pass of the 1.15 GHz
# top of layout 21 swapped 1,905 cells to SLVT on paths that met, and none
# of the ten ends that missed (ports into the tiles) came in. Hold waits
# for the global routes.
if {![run_hook repair_design]} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack -max] < 0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells $dont_use]
  repair_timing -setup -setup_margin $setup_margin -few_cells
}
detailed_placement
check_placement

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
check_slvt_share $slvt_stop

save_stage 4_cts
report_stage 4_cts

# The tree stage's estimate of the tree, on a fresh global route
global_route -congestion_report_file [report_file 4_cts.congestion.rpt]
estimate_parasitics -global_routing
report_corner_slack 4_cts $repair_corners
report_clock_balance 4_cts $repair_corners
report_clock_skew > [report_file 4_cts.skew.rpt]
