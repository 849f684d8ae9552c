# Tile settings whose starting utilization the stand-in tile meets, so that
# a pending row on the utilization fails as met
source tests/cases/flow_checks/high_routing.tcl
set core_utilization 0.16
