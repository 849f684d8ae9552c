# Top level global placement

source flow/common/setup.tcl

load_stage 2_scan SS $all_vts

# SLVT is kept for timing repair on critical paths
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

check_constraints 3_place

global_placement -timing_driven -density $place_density

# The top's own chains by location, and the clock gates' test enables. The
# tiles' chains pass through their own ports and are not touched here.
stitch_scan_chains $scan_ports $scan_flop_pattern $scan_column_width
check_gate_enables $clock_gate_pattern SE

# Supplies of the buffers that placement added. The cells are not on
# their rows yet, so only the grid itself is checked here.
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place
