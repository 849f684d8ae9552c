# Tile, scan shift mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan held on: every clock gate is open and every flip-flop shifts
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port at half the shift period
set shifted [delete_from_list $inputs [get_ports scan_en]]
set_input_delay {*}$outside -max 5000 $shifted
set_input_delay {*}$outside -min 0 $shifted

# The top drives the lane inputs and texel_ready from the same registers
# over the same wires in both modes, so their earliest arrivals are the
# functional ones that make tile-budgets holds. At 0 the lane words' short
# paths into the flip-flops' D pins failed hold here, since the repairs,
# run on the functional budgets, no longer pad them.
set_input_delay {*}$outside -min 35 [get_ports lane_word*]
set_input_delay {*}$outside -min 5 [get_ports {lane_pass lane_last lane_valid* lane_slot* lane_offset* lane_desc*}]
set_input_delay {*}$outside -min -10 [get_ports texel_ready]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
