# Layout tool hooks, called by run_hook in flow/common/setup.tcl
