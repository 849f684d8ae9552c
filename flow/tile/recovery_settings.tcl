# Tile leakage recovery settings

# Recovery
#
# Worst slack that the swaps leave, in ps: setup at SS, hold at SS and FF,
# in both modes. Both cover the flat bounds (10 ps setup, 5 ps hold) and
# the disagreements measured against flat timing and sign-off, as
# doc/plan.rst derives them under "Timing margins".
set recovery_setup_margin 14
set recovery_hold_margin 7

# The swaps keep 1 ps more than the margins, since a fresh session times
# a few paths slightly otherwise than the session that made the swaps.
set recovery_guard 1

# Paths from and to these ports keep their cells' flavours, so that the
# tile's timing view keeps the port arcs that the top was closed with. The
# top's tex_ready path missed by 28 ps at SS when the tile spent its
# texel_ready slack.
# scan_en is left out, since it is held in functional mode and shifts at
# 100 MHz.
set recovery_kept_ports {lane_* texel_* rst_n scan_in* scan_out*}

# The tile holds no macro
set recovery_kept_macros {}

# Instances whose flavour stays, by name pattern. Clock cells and
# registers stay in any case.
set recovery_keep {}
