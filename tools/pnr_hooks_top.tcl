# Layout tool hooks of the top level, on top of the shared ones

source [file join [file dirname [info script]] pnr_hooks.tcl]

# Estimates from the extraction rules, so that the tree and the repairs see
# the wires as sign-off's extraction will
proc hook_estimate_rules {} {
  set_extraction_rules_file -flow [extraction_rules]
}

# Hold repair pads only the ends that miss the margin. Without
# -hold_missed_only the repair went on padding ends that already met it
# once one end could not reach it, and took the tex_data outputs from
# 13 to 22 ps of hold to 39 to 46 ps: 5,398 cells where 1,806 met the
# same margin (layout 18's global-route stage, runs/clock_plan.rst).
proc hook_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# The same in the final stage's repair on the routed wires: there, padding
# ends that met the margin took 2,306 hold cells for 58 ends under it on
# layout 23's 1.15 GHz top, past half of release 1.2's hold-cell area.
set ::routed_hold_args {-hold_missed_only}
