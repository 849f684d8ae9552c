# Top level synthesis: a Tcl script run as for SYNTHESIZE, with TILE_VIEWS
# naming the folder of the tile's abstract and timing views
SYNTHESIZE_TOP = TMPDIR=/tmp gatesyn tools/synth_top.tcl
SYNTH_TOP_INPUTS = tools/synth_top.tcl

# Layout hooks of the top level, which load the shared ones too
TOP_PNR_HOOKS = tools/top_hooks.tcl
