# Tile, functional mode (times in ps, loads in fF)

# Port budgets
#
# Every port delay counts from the mean clock arrival at the tile's
# registers. The budgets come from flat timing of the macro, not from
# estimates: make tile-budgets compares each pin's first or last cell in
# the eight copies with the tile alone and holds this file to the top's
# real drivers, wires and loads with a margin of 10 ps (doc/plan.rst,
# "Tile port budgets"). The top is laid out against the tile's budget
# views, which hold each port to these budgets, so the top meets them by
# construction.
#
# The tile keeps 943 - 765 - 30 = 148 ps for lane_word from its pin to
# the lane input register, and 943 - 500 - 30 = 413 ps from a register to
# texel_*, where it has a few hundred ps to spare.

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
set_input_delay {*}$outside -max 765 [get_ports lane_word*]
set_input_delay {*}$outside -min 35 [get_ports lane_word*]
set lane_controls [get_ports {lane_pass lane_last lane_valid* lane_slot* lane_offset* lane_desc*}]
set_input_delay {*}$outside -max 295 $lane_controls
set_input_delay {*}$outside -min 5 $lane_controls

# Texel outputs and their ready
set_input_delay {*}$outside -max 620 [get_ports texel_ready]
set_input_delay {*}$outside -min -10 [get_ports texel_ready]
set_output_delay {*}$outside -max 500 [get_ports {texel_valid texel_data*}]
set_output_delay {*}$outside -min -30 [get_ports {texel_valid texel_data*}]

# Reset and scan
set_input_delay {*}$outside -max 725 [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in*}]

# scan_en is held at 0 above, and the shift constraints hold it at 1, so its
# switch is timed in neither mode (doc/integration.rst, "Not checked"). This budget only
# steers the layout's repairs, which time it free of the case analysis,
# and stays at release 1.1's 600 ps.
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min -15 [get_ports scan_out*]
