# Layout tool hooks of the top level, on top of the shared ones

source [file join [file dirname [info script]] pnr_hooks.tcl]

# repair_clock_tree evens out the tree on the global routes, where the
# register spread grows from the placement estimate
proc hook_repair_clock_tree {} {
  repair_clock_tree -max_slew $::clock_max_slew -max_skew $::clock_max_skew
}
