# Tile, functional mode (times in ps, loads in fF)

# Port budgets
#
# Every port delay counts from the mean clock arrival at the tile's
# registers, and is what the top level leaves of the cycle at the tile's
# edge. The top's paths give them:
#
#   lane_word     SRAM clock to output at SS, with the 10% derate of its
#                 typical-only view, 240; repeated wire of up to 335 um along
#                 the spine and up to the tile, 220; the crossbar slice's 8:1
#                 word select, 70. That is 530, and with 5% OCV (27), skew
#                 between the SRAM clock pin and the tile's registers (40)
#                 and 30 in hand we take 630.
#   other lane_*  registers of the crossbar slice just south of the tile:
#                 clock to output, a buffer and a short wire, 250.
#   texel_ready   the top's tex_ready budget of 420 plus up to 230 um of
#                 repeated wire over the tile row, 540.
#   rst_n         the top's south-edge budget of 450 plus the spine, 600.
#   scan_in       as rst_n, 600.
#   texel_*       straight up to the top's tex_* ports, whose output budget
#                 is 330, plus a few micrometres of wire, 360.
#   scan_out      the top's scan_out budget of 420 plus the spine, 570.
#
# The tile keeps 943 - 630 - 30 = 283 ps for lane_word from its pin to the
# lane input register, and 943 - 360 - 30 = 553 ps from a register to texel_*.

# Clock
create_clock -name clk -period 870 [get_ports clk]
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
set_input_delay {*}$outside -max 750 [get_ports lane_word*]
set_input_delay {*}$outside -min 50 [get_ports lane_word*]
set lane_controls [get_ports {lane_pass lane_last lane_valid* lane_slot* lane_offset* lane_desc*}]
set_input_delay {*}$outside -max 265 $lane_controls
set_input_delay {*}$outside -min 10 $lane_controls

# Texel outputs and their ready
set_input_delay {*}$outside -max 570 [get_ports texel_ready]
set_input_delay {*}$outside -min 10 [get_ports texel_ready]
set_output_delay {*}$outside -max 405 [get_ports {texel_valid texel_data*}]
set_output_delay {*}$outside -min 5 [get_ports {texel_valid texel_data*}]

# Reset and scan
set_input_delay {*}$outside -max 740 [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min -5 [get_ports {rst_n scan_in*}]

# scan_en is held at 0 above and timed in shift mode. This budget only
# steers the layout's repairs, which time it free of the case analysis. At
# the reset's 600 ps its paths to the clock gates' SE pins missed 870 ps
# and held back the repair of the functional paths.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 570 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
