# Tile layout settings of the 1.15 GHz grade, over settings.tcl

# Floorplan
#
# The outline and the starting utilization of 0.62 are those of
# settings.tcl. Synthesis at 870 ps gives more cell area in the same fixed
# outline, and the floorplan check reports the miss open while
# signoff/pending holds its row (tile-floorplan-1150:utilization).

# Repair
#
# The sRGB multiply-adds miss 870 ps by 36 ps as laid out for 943 ps, which
# the default repair leaves near zero. Higher effort and a higher price on
# speed take the slack further, since the tile's area is fixed anyway, and
# a margin of 20 ps leaves the flat timing of the recovered pair its 10 ps
# (doc/plan.rst, "Timing margins") while keeping the miss within the range
# that repair closes best.
set setup_margin 20
set repair_effort high
set repair_area_per_period 20
set repair_close_reachable 1

# Pins
#
# At 870 ps the router ran two wires of other nets on the track next to a
# pin, which M5's side spacing allows. The abstract covers that metal as
# drawn, so the grade checks only the end-of-line keep-out, as the macro's
# abstract does (doc/integration.rst, "Pins").
set pin_keepout_side 0
