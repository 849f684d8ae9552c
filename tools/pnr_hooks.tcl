# Layout tool hooks, called by the flow's stages through flow/common

# Effort and the price of speed in the repairs, where a level's settings
# name them (repair_effort, repair_area_per_period, repair_close_reachable,
# repair_wide_late_nets)
proc hook_repair_settings {} {
  if {[info exists ::repair_effort]} {
    set_effort $::repair_effort
  }
  set options {}
  if {[info exists ::repair_area_per_period]} {
    lappend options -area_per_period $::repair_area_per_period
  }
  if {[info exists ::repair_close_reachable]} {
    lappend options -close_reachable $::repair_close_reachable
  }
  if {[info exists ::repair_wide_late_nets]} {
    lappend options -wide_late_nets $::repair_wide_late_nets
  }
  if {[llength $options]} {
    set_opt_config {*}$options
  }
}

# -case_ports gives scan_en, held by case analysis, its buffer tree.
# -slew_margin keeps the share of each slew limit that a level's settings
# name (repair_slew_margin, in percent).
proc hook_repair_design {} {
  if {[info exists ::repair_slew_margin]} {
    repair_design -case_ports -slew_margin $::repair_slew_margin
  } else {
    repair_design -case_ports
  }
}

# Lines of what read_sdc printed that show a constraint matching nothing
proc hook_unmatched_constraints {messages} {
  return [lsearch -all -inline -regexp [split $messages \n] {\[WARNING STA-(036[3-8]|047[13])\]}]
}

# The tree builder spends skew on timing unless -max_skew bounds it
proc hook_clock_tree_synthesis {} {
  clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
    -max_skew $::clock_max_skew -max_slew $::clock_max_slew
}

# Routed repair: repair on extracted wires, routing again what changed and
# undoing rounds that lose, to the level's routed_hold_margin where it
# names one. Where the level's settings set routed_repair_skip_design, the
# rounds make no design repair (-skip_design); a level's hooks may give the
# hold repair options of their own (routed_hold_args). The fillers make room
# for it first.
proc hook_repair_routed {} {
  remove_fillers
  set setup_margin [expr {[info exists ::setup_margin] ? $::setup_margin : 0}]
  set hold_margin [expr {[info exists ::routed_hold_margin] ? $::routed_hold_margin : $::hold_margin}]
  set options {}
  if {[info exists ::routed_repair_skip_design] && $::routed_repair_skip_design} {
    lappend options -skip_design
  }
  if {[info exists ::routed_hold_args]} {
    lappend options -hold_args $::routed_hold_args
  }
  repair_routed_timing {*}$options -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -case_ports] \
    -extract_args [list -ext_model_file [extraction_rules]] \
    -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer]
  filler_placement $::fill_cells
  global_connect
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
}
