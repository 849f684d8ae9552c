# Tile, functional mode, at the budgets that pass the boundary check on the closed pair except lane_word, 20 ps under what it needs (664 ps)

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan held off: shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lane inputs from the crossbar slice
set_input_delay {*}$outside -max 645 [get_ports lane_word*]
set_input_delay {*}$outside -min 35 [get_ports lane_word*]
set lane_controls [get_ports {lane_pass lane_last lane_valid* lane_slot* lane_offset* lane_desc*}]
set_input_delay {*}$outside -max 260 $lane_controls
set_input_delay {*}$outside -min 5 $lane_controls

# Texel outputs and their ready
set_input_delay {*}$outside -max 560 [get_ports texel_ready]
set_input_delay {*}$outside -min 20 [get_ports texel_ready]
set_output_delay {*}$outside -max 455 [get_ports {texel_valid texel_data*}]
set_output_delay {*}$outside -min 0 [get_ports {texel_valid texel_data*}]

# Reset and scan. scan_en has the reset's budget for the layout, whose
# repairs time it free of the case analysis above.
set_input_delay {*}$outside -max 695 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 10 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 25 [get_ports scan_out*]
