# Top level layout settings, by stage

# Libraries
set all_vts {LVT RVT SLVT}
set logic_vts {LVT RVT}
set sram_master fakeregfile_128x64
set tile_master tfu_tile

# Macro views by master. The SRAM has a typical view only, which serves
# every corner.
set macro_views {
  fakeregfile_128x64 {
    lef {$PLATFORM_DIR/lef/fakeregfile_128x64.lef}
    lib {$PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib}
  }
  tfu_tile {
    lef {$TILE_VIEWS/tfu_tile.lef}
    lib {$TILE_TIMING_VIEWS/tfu_tile_$corner.lib}
  }
}

# Cells kept out everywhere: the thin xp cells crowd the pins on M1 and M2
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Flip-flops map to DFFHQN alone, which the scan stage swaps for SDFH
set synth_dont_use {SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set tile_channel 4.0
set spine_height 48.0
set control_width 76.0
set sram_channel 10.0
set macro_halo 1.08
set slice_depth 12.0
set control_max_density 50
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins, macro orientations by half of the die, and the tile row along the
# north edge with its channels, as the floorplan check holds the layout to them
set pin_layer_north_south M5
set pin_layer_east_west M4

# The hand-off abstract opens its cover 0.12 um around each pin on M5 and
# M6, as the tile's does. The keep-out that the macro's own metal of other
# nets must clear runs straight ahead of a pin alone: 0.048 um of overshoot
# that the cap leaves the chip's wire, and M5's 0.024 um end-of-line
# spacing. M5's side spacing is the gap to the next track, so the macro's
# metal there stays in the abstract as it is, with no side keep-out.
set pin_window 0.12
set pin_keepout_side 0
set pin_keepout_end 0.072
set pin_sides {
  clk south
  rst_n south
  fill_* south
  req_* south
  scan_* south
  tex_* north
}
set macro_orientations {
  fakeregfile_128x64 {west R0 east MY}
  tfu_tile {west R0 east R0}
}
set row_macro tfu_tile
set channel_macros {fakeregfile_128x64}
set max_channel 10.0

# Power grid
set rail_width 0.018
set strap_m5 {0.12 5.4}
set strap_m6 {0.288 5.4}
set m6_pair_spacing 0.852
set tile_grid_halo_x 4.5
set strap_m7 {0.544 10.8}

# M8 and M9 carry only the supplies, and the spread from the chip's
# landing points 40 um apart sets most of the spine's drop. With 1.6 um
# straps the whole run at 08e41f2 (run 6) read 2.08% on VDD, over the 2%.
set strap_m8 {2.0 6.0}
set strap_m9 {2.4 8.0}
set sram_strap_m5 {0.12 1.08}
set sram_strap_m6 {0.288 2.7}
set sram_strap_m7 {0.544 2.7}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Static drop estimate
#
# An SRAM counts 7.7 mW: 1.345 pJ on each edge of both clock pins at
# 1.06 GHz from its view, and the 2.0 mW that sign-off adds. The tiles
# count 20 mW each until their own power run gives a figure.
set supply_volts 0.7
set sram_power_mw 7.7
set tile_power_mw 20.0
set source_pitch 40.0
set ir_drop_pct 2.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9
set global_route_adjustment 0.25

# Scan
set scan_swap {
  DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}
set scan_chains 4
set scan_ports {
  scan_in[0] scan_out[0]
  scan_in[1] scan_out[1]
  scan_in[2] scan_out[2]
  scan_in[3] scan_out[3]
}
set scan_flop_pattern SDFH*
set scan_column_width 4.5
set clock_gate_pattern ICG*

# Placement
set place_density 0.60

# Repair
#
# Setup repair aims 25 ps past the clock. The SRAM read bus to the far
# tiles closed at under 1 ps without a margin, which leaves nothing for
# leakage recovery or for the flat timing of the routed pair.
set slvt_stop 0.30
set setup_margin 25

# Clock tree in LVT, routed on M4 and above. The tree is built on M5's
# 19 ohm/um in place of the platform's 51, which keeps release 1.2's
# insertion delay; later stages estimate it from the extraction rules.
# 60 ps of slew at SS is about 45 at TT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60
set clock_tree_wire_layer M5
set min_clock_layer M4
set sram_clock_pins {rclk wclk}

# Clock gates moved up the tree after it is built: gate instances, first
# match wins, and how far ahead of the mean over the top's own registers
# the sinks behind them are aimed at SS (doc/plan.rst, "Clock plan")
set gate_advances {
  g_ram*.u_ram.u_*_gate.u_icg tree
  * 0
}

# SRAM clock pins ahead of the top's registers, built by the tree builder
# from a clock tree path of this length in the tree stage's copy of the
# SRAM's view (doc/plan.rst, "Clock plan")
set sram_clock_advance 35

# Tiles' branch: the cells its buffers may take
set tile_branch_cells {
  BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R
}

# Insertion delay of the macro at SS and FF, release 1.2's (doc/integration.rst,
# "Clock"), and the cells that the root and the two buffers it drives may
# take to keep it
set clock_insertion {SS 312.5 FF 187.7}
# Flat timing of the routed pair read the top's mean 4.5, 4.3 and 4.1 ps
# later at SS and 3.5 ps later at FF than the tree stage's estimate on
# layouts 17, 18 and 20 (runs/clock_plan.rst)
set clock_estimate_offset {SS 4.3 FF 3.5}
set root_trim_cells {
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
}

# Register groups off the mean: the tree's buffers and gates that clock at
# most 5% of the top's own registers and nothing else, whose registers' mean
# lies over 8 ps from the mean over the top's own registers on the tree
# stage's global route, take the size among these that brings them nearest
# it. On the 1.15 GHz top of layout 21 two such groups, 17 registers behind
# one request table gate 21 ps early and six crossbar and SRAM-side
# registers 25 to 27 ps late, set the skew of 50.4 ps at SS
# (runs/clock_plan.rst).
set leaf_trim_share 0.05
set leaf_trim_threshold 8
set leaf_trim_cells {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
  ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx4DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
}

# Delay cells that hold repair may use
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair after the tree. Hold repair pads only the ends that miss its
# margin, so those ends sit at the margin, and on the recovered pair of
# layout 19 (runs/clock_plan.rst) flat timing read one of them 6 ps under
# it at FF; 13 ps keeps the 5 ps that flat timing asks for.
set repair_corners {SS FF}
set hold_margin 13

# The final stage's repair on the routed wires aims hold at 10 ps and runs
# wherever the routed top is under it. There the repair reads the wires that
# sign-off extracts, so the 13 ps above, which also covers the drift from
# global routes to wires (a scan input at 13 ps on layout 21's global routes
# and 5.8 ps routed), is more than it needs: flat timing of layout 21's
# recovered pair read its worst end 1.4 ps under the routed top alone (4.4
# against 5.8 ps), and leakage recovery keeps 7 ps (runs/clock_plan.rst).
# A round that stops short of the margin is weighed against the pins it
# brings near their limits and was undone at 12.9 ps against 13.
set routed_hold_margin 10

# The repair on the routed wires makes no design repair. On both grades'
# routed tops of this flow its design repair took every net into or over a
# tile for one that wants sharper edges (3,400 to 4,100 nets), added 3,400
# to 4,500 buffers, lost 190 to 230 ps of setup and was undone each round,
# and at 1.15 GHz every later round was undone with it. Pins over their
# library's slew or load limit are mended instead by the ECO of
# flow/top/final.tcl, one net at a time.
set routed_repair_skip_design 1
set limit_buffer_cell BUFx4_ASAP7_75t_R

# scan_en is held at 0 in the functional constraints. The repairs after the
# tree see it free, so that shift paths get their hold buffers too.
set case_free_ports {scan_en}

# Fill in every flavour, since a gap takes the implant of the cells beside it
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
