# Tile layout settings, by stage

# Libraries
set all_vts {LVT RVT SLVT}
set logic_vts {LVT RVT}
set macro_views {}

# Cells kept out everywhere: the thin xp cells crowd the pins on M1 and M2
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Synthesis maps flip-flops to DFFHQN alone, whose SDFH twins the scan stage
# swaps in. DFFHQx4 and the falling-edge and asynchronous flip-flops have
# no scan twin.
set synth_dont_use {SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Floorplan
set core_utilization 0.62
set utilization_tolerance 0.03
set core_aspect 1.5
set core_margin 1.35

# Both grades keep release 1.1's outline (57.78 by 85.32 um), so that either
# grade's tile fits the same macro. From the utilization alone the tile
# came out 1,019 sites wide at 1.06 GHz once its budgets changed, which
# moved every pin of the macro.
set core_sites 1020
set core_rows 306
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_north_south M5
set pin_layer_east_west M4

# Pins run 0.192 um into the tile, so that the tile's own wire lands inside
# the pin and the top's wire can end anywhere along it. The abstract opens
# a window of 0.12 um around each pin on M5 and M6, beyond the 0.072 um
# spacing to wide metal that its merged obstructions count as. No other
# net may come within the pin's end-of-line keep-out.
set pin_width 0.024
set pin_length 0.192
set pin_window 0.12
set pin_keepout_side 0.048
set pin_keepout_end 0.072
set pin_sides {
  clk south
  rst_n south
  scan_* south
  lane_* south
  texel_* north
}
set pin_ascending {texel_data}
set lane_count_bus lane_valid
set pin_lanes {lane_word lane_desc lane_offset lane_valid lane_slot}
set pin_centre {clk}
set keepouts {}
set macro_orientations {}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Fill in every flavour, since a gap takes the implant of the cells beside it
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Scan
set scan_swap {
  DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}
set scan_chains 2
set scan_ports {
  scan_in[0] scan_out[0]
  scan_in[1] scan_out[1]
}
set scan_flop_pattern SDFH*
set scan_column_width 4.5
set clock_gate_pattern ICG*

# Placement
set place_density 0.70

# Repair, with the setup slack that it aims for (ps)
set slvt_stop 0.30
set setup_margin 0

# Clock tree in LVT, which keeps the insertion delay that the top level
# sees short. The skew limit leaves room under signoff's 30 ps bound on
# the port registers, and 60 ps of slew at SS is about 45 at TT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60

# Repair after the tree. The top level times hold across the tile's edge
# a few picoseconds worse than the tile does alone, hence the margin.
set repair_corners {SS FF}
set hold_margin 10

# scan_en is held at 0 in the functional constraints. The repairs after the
# tree see it free, so that the short paths between neighbours on a chain
# get their hold buffers.
set case_free_ports {scan_en}
