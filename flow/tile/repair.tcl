# Tile repair and detailed placement, for the placed timing estimate

source flow/common/setup.tcl

load_stage 3_place SS $all_vts

set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Buffers at the ports, then slew, load and fanout
#
# scan_en is held by case analysis, which keeps plain repair_design off its
# net. The hook buffers it too, since every scan flip-flop and clock gate
# hangs on it.
buffer_ports -inputs -outputs
if {![run_hook repair_design]} {
  repair_design
}

# Timing repair in LVT and RVT, then with SLVT only if paths still fail
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack -max] < $setup_margin} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells $dont_use]
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
check_placement

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
check_slvt_share $slvt_stop

save_stage 3_repair
report_stage 3_repair
