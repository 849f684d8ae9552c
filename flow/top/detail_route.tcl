# Top level detailed route on M2 to M7

source flow/common/setup.tcl
source $level_dir/macros.tcl
source $level_dir/clock.tcl

load_stage 5_1_global $repair_corners $all_vts

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_top_constraints_after_tree

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc [report_file 5_2_route.drc.rpt]
check_antennas -report_file [report_file 5_2_route.antenna.rpt]

set markers [drt::detailed_route_num_drvs]
puts "router markers left: $markers"

save_stage 5_2_route

# Shorts stop the extraction, so a route that left markers is timed only in
# the final stage, once they are cleared
if {$markers == 0} {
  report_routed 5_2_route $repair_corners $markers
} else {
  set channel [open [report_file 5_2_route.route.rpt] w]
  puts $channel "router_markers $markers"
  close $channel
}
