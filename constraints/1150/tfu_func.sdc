# Top level of the texel conversion stage, functional mode (ps, fF)

# Clock
create_clock -name clk -period 870 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is low in functional operation, which keeps the scan muxes and the clock gates'
# test enables out of functional timing
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAM has a typical view only and takes a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cache returns
set fill_inputs [get_ports {fill_valid fill_line fill_data}]
set_input_delay {*}$outside -max 380 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 420 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# Requests
set request_inputs [get_ports {req_valid req_config req_data}]
set_input_delay {*}$outside -max 450 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 420 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Texels
set texel_outputs [get_ports {tex_valid tex_data}]
set_output_delay {*}$outside -max 330 $texel_outputs
set_output_delay {*}$outside -min 0 $texel_outputs
set_input_delay {*}$outside -max 420 [get_ports tex_ready]
set_input_delay {*}$outside -min 0 [get_ports tex_ready]

# Reset and scan
set other_inputs [get_ports {rst_n scan_en scan_in}]
set_input_delay {*}$outside -max 450 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 420 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
