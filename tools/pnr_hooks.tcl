# Layout tool hooks, called by run_hook in flow/common/setup.tcl

# -case_ports gives scan_en, held by case analysis, its buffer tree
proc hook_repair_design {} {
  repair_design -case_ports
}
