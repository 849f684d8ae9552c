# Layout tool hooks of the top level, on top of the shared ones

source [file join [file dirname [info script]] pnr_hooks.tcl]

# Estimates from the extraction rules, so that the tree and the repairs see
# the wires as sign-off's extraction will
proc hook_estimate_rules {} {
  set_extraction_rules_file -flow [extraction_rules]
}
