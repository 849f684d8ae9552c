# Top layout settings of the 1.15 GHz grade, over settings.tcl

# Repair
#
# At 870 ps the SRAM read bus to the far tiles, the request port into its
# clock gates and tex_ready into the tiles miss by 20 to 31 ps as laid out
# for 943 ps. A margin of 15 ps keeps the miss within the range that repair
# closes best, and higher effort, a higher price on speed and wider rules
# on long late nets take the slack further.
set setup_margin 15
set repair_effort high
set repair_area_per_period 20
set repair_close_reachable 1
set repair_wide_late_nets 1

# Slew
#
# Sign-off's extraction found 37 pins of the routed top at up to 426 ps of
# slew against the limit of 320 ps at SS, on long nets that the layout
# tool's own timing read under the limit. Its repairs keep 30% of each
# slew limit in hand.
set repair_slew_margin 30

# Clock gates: every gate, the SRAMs' too, is aimed at the top's mean.
# The read gates' enables kept 29.2 ps of setup at SS in release 1.2's
# sign-off, too little for the SRAM clocks to go ahead of it.
set gate_advances {
  * 0
}
set sram_clock_advance 0
set clock_insertion {SS 319.4 FF 201.1}
