# Top level leakage recovery settings

# Recovery
#
# Worst slack that the swaps leave, in ps: setup at SS, hold at SS and FF,
# in both modes, timed with the recovered tile's views. Setup keeps more
# than the tile's, since flat timing takes the port budgets' reference
# register from every register of the macro, the tiles' included, and reads
# the paths from the top's inputs 10.6 ps later (doc/plan.rst, "Timing
# margins").
set recovery_setup_margin 25
set recovery_hold_margin 7

# The swaps keep 2 ps more than the margins, since a fresh session times a
# few paths slightly otherwise than the session that made the swaps.
set recovery_guard 2

# Ports whose paths keep their cells' flavours. The top's port budgets are
# the specification's, which sign-off holds it to, so none is kept.
set recovery_kept_ports {}

# Masters whose pins' paths keep their cells' flavours. The tiles were
# signed off against port budgets that the closed top meets, and swaps on
# the SRAM read bus once took lane_word 116 ps later than the closed top
# delivers it (make tile-budgets).
set recovery_kept_macros {tfu_tile}

# Instances whose flavour stays, by name pattern. Clock cells and
# registers stay in any case.
set recovery_keep {}
