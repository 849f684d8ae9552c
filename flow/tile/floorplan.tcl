# Tile floorplan: outline, rows, taps, pins and power grid

source flow/common/setup.tcl

load_netlist $results/1_synth.v SS $logic_vts

# Outline from the synthesized cell area
#
# Flip-flops count at the size of the scan twins that replace them in the
# next stage, so that the starting utilization holds for the placed netlist.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach {plain scan} $scan_swap {
    if {[string first $plain [$master getName]] == 0} {
      set master [$db findMaster [string map [list $plain $scan] [$master getName]]]
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core_width [expr {sqrt($cell_area / $core_utilization / $core_aspect)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {2 * int(ceil($core_width * $core_aspect / $row_height / 2))}]

# Rows and sites named in the settings win, which keeps the outline fixed
if {[info exists core_sites]} {
  set sites $core_sites
  set rows $core_rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, %d rows of %d sites" \
  $cell_area $core_width $core_height $rows $sites]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Taps at the kit's distance, with the tap cell as end cap too
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source $level_dir/pins.tcl
source $level_dir/pdn.tcl

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_floorplan
report_stage 2_floorplan
