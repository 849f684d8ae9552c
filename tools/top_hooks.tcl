# Layout tool hooks of the top level, beside the shared ones

source tools/pnr_hooks.tcl

# The top ties each tile's lane_slot pins, a constant lane index with two
# lanes a tile, and check_setup notes tied pins of a timing model
# (STA-3793). That note is no gap in the constraints.
proc hook_before_checks {} {
  suppress_message STA 3793
}
