# Tile leakage recovery settings of the 1.15 GHz grade, over
# recovery_settings.tcl

# Flat timing read an sRGB path of tile 1 4.6 ps worse than the tile's own
# timing after recovery with 14 ps (+9.9 ps flat, make flat-timing-recovery
# on the grade's pair), beyond the 100 worst endpoints that the boundary
# comparison holds to 3 ps, so the grade keeps 18 ps.
set recovery_setup_margin 18
