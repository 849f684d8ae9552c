# Tile power grid
#
# M1 and M2 rails follow the rows, vertical M5 straps feed them, and
# horizontal M6 straps carry the supply pins, which the top joins from M7.
# The tile may drop 1% of 0.7 V, 7 mV, below its M6 pins. We size for
# 91 mW spread evenly over the core (29 uA/um2), the vectorless power of the
# placed tile at TT with an input activity of 0.2, which is well above a
# real workload. Sign-off's drop check at the workload's power decides.
#
#   rails     a VDD rail (M1 and M2, 28 ohm/um together) feeds 0.54 um of
#             rows, 16 uA/um, and drops i r s^2 / 8 = 1.6 mV midway between
#             M5 straps s = 5.4 um apart
#   M5        a 0.12 um strap (3.9 ohm/um) feeds a 5.4 um band, 159 uA/um,
#             and drops 2.2 mV midway between M6 straps 5.4 um apart
#
# That leaves about 3 mV for the vias. At 10.8 um the rails alone would
# drop 6.5 mV.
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
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
