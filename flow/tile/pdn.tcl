# Tile power grid
#
# M1 and M2 rails follow the rows, vertical M5 straps feed them, and
# horizontal M6 straps carry the supply pins, which the top joins from M7.
# The tile has 1% of the 3% static drop, 7 mV at 0.7 V. At an assumed
# 20 mW over 4,200 um2 (about 6.8 uA/um2) the rails drop about 0.8 mV
# midway between M5 straps 10.8 um apart, and an M5 strap about 1 mV midway
# between M6 straps 5.4 um apart. The wider M5 pitch leaves more vertical
# tracks for the lanes' northbound data.
#
# Vias between M5 and M6 keep the grid's default cut spacing of 34 nm,
# which the 33 nm rule for V5 allows.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
