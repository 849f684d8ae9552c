# Top level floorplan: outline, tiles, SRAMs, keep-outs, taps, pins and power grid

source flow/common/setup.tcl
source $level_dir/macros.tcl

load_netlist $results/1_synth.v SS $logic_vts

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc snap_down {value grid} {
  return [expr {int(floor(double($value) / $grid)) * $grid}]
}

proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

proc snap_near {value grid} {
  return [expr {int(round(double($value) / $grid)) * $grid}]
}

# Placement grid
#
# Macros go on sites and M5 tracks in x, and on rows and M4 tracks in y, so
# that the SRAMs' M4 pins and the tiles' M5 pins land on the top's tracks.
set site_x [dbu $site_width]
set site_y [dbu $row_height]
set pitch_m4 [[$tech findLayer M4] getPitch]
set pitch_m5 [[$tech findLayer M5] getPitch]
set grid_x [expr {$site_x * $pitch_m5 / [gcd $site_x $pitch_m5]}]
set grid_y [expr {$site_y * $pitch_m4 / [gcd $site_y $pitch_m4]}]

# Outline from the tile's abstract
#
# Width: the tile row with its channels, and one channel at each end.
# Height: a channel above the tiles for the texel port buffers, the tiles,
# a channel below them where the lane inputs fan out, and the spine.
set tiles [indexed_instances $tile_master]
set tile [[lindex $tiles 0] getMaster]
set tile_w [$tile getWidth]
set tile_h [$tile getHeight]
set channel [dbu $tile_channel]
set tile_pitch [snap_up [expr {$tile_w + $channel}] $grid_x]
set row_span [expr {([llength $tiles] - 1) * $tile_pitch + $tile_w}]
set die_w [snap_up [expr {$row_span + 2 * $channel}] $grid_x]
set die_h [snap_up [expr {2 * $channel + $tile_h + [dbu $spine_height]}] $site_y]
set margin [dbu $core_margin]

initialize_floorplan -site $site \
  -die_area [list 0 0 [microns $die_w] [microns $die_h]] \
  -core_area [list $core_margin $core_margin [microns [expr {$die_w - $margin}]] \
    [microns [expr {$die_h - $margin}]]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
puts [format "die %.3f x %.3f um, tile pitch %.3f um" \
  [microns $die_w] [microns $die_h] [microns $tile_pitch]]

# Tiles
#
# Tile t stands above its crossbar slice, west to east, with its texel pins
# under the tex_data ports that it drives.
set tile_x0 [snap_down [expr {($die_w - $row_span) / 2}] $grid_x]
set tile_y [snap_down [expr {$die_h - $channel - $tile_h}] $site_y]
set index 0
foreach inst $tiles {
  set x [expr {$tile_x0 + $index * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $tile_y]] -orientation R0
  incr index
}
set spine_top [expr {$tile_y - [snap_up $channel $site_y]}]

# SRAMs
#
# SRAM m holds word m of every line. The western half faces west (R0) and
# the eastern half is mirrored to face east (MY), each with its channel on
# the pin side, and the control logic fills the gap between the halves.
set srams [indexed_instances $sram_master]
set sram [[lindex $srams 0] getMaster]
set sram_w [$sram getWidth]
set sram_h [$sram getHeight]
set half [expr {[llength $srams] / 2}]
#
# The pitch snaps down to the placement grid, so that the channel between
# neighbours (sram_gap) stays within sram_channel, which is the limit on
# channels between macros.
set sram_pitch [snap_down [expr {$sram_w + [dbu $sram_channel]}] $grid_x]
set sram_gap [expr {$sram_pitch - $sram_w}]
set sram_y [snap_near [expr {([$core yMin] + $spine_top - $sram_h) / 2}] $grid_y]
set inner_x [snap_down [expr {$die_w / 2 - [dbu $control_width] / 2 - $sram_w}] $grid_x]
set m5_offset [lindex [[$block findTrackGrid [$tech findLayer M5]] getGridX] 0]

# Lower left x of the western and the eastern SRAM k places from the middle
# at a pitch. The pins of a mirrored SRAM have their nearest M5 track just
# outside the pin face. A western SRAM on the grid has one over its pins
# instead, and the router's vias there break the spacing to the SRAM's own
# supply pins. The western SRAMs move east by a few nanometres to match.
proc sram_places {k pitch} {
  global inner_x die_w sram_w grid_x pitch_m5 m5_offset
  set x [expr {$inner_x - $k * $pitch}]
  set x_mirror [snap_up [expr {$die_w - $x - $sram_w}] $grid_x]
  set beyond [expr {$pitch_m5 - ($x_mirror + $sram_w - $m5_offset) % $pitch_m5}]
  set x [expr {$x + ($m5_offset + $beyond - $x) % $pitch_m5}]
  return [list $x $x_mirror]
}

# The fill_data pins of each SRAM keep the places of release 1.2, whose
# SRAMs stood at the pitch snapped up (18.576 um): they span the 10 um in
# front of where the SRAM stood then, within 1.3 um of its channel now, so
# that the macro's pin map is unchanged (fill_pin_spans, read by pins.tcl).
set release_pitch [snap_up [expr {$sram_w + [dbu $sram_channel]}] $grid_x]
set fill_pin_spans [dict create]
for {set k 0} {$k < $half} {incr k} {
  set west [lindex $srams [expr {$half - 1 - $k}]]
  set east [lindex $srams [expr {$half + $k}]]
  lassign [sram_places $k $sram_pitch] x x_mirror
  place_macro -macro_name [$west getName] -location [list [microns $x] [microns $sram_y]] -orientation R0
  place_macro -macro_name [$east getName] -location [list [microns $x_mirror] [microns $sram_y]] -orientation MY
  lassign [sram_places $k $release_pitch] x x_mirror
  dict set fill_pin_spans [$west getName] [list [expr {$x - [dbu $sram_channel]}] $x]
  dict set fill_pin_spans [$east getName] [list [expr {$x_mirror + $sram_w}] [expr {$x_mirror + $sram_w + [dbu $sram_channel]}]]
}

foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  puts [format "%-28s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Keep-outs
#
# The channels between the tiles and at the ends of the tile row carry only
# wires, and so does the strip under the row, where each tile's lane inputs
# spread out from its south edge to its crossbar slice. The channels reach
# up through the tiles' halo, since rows left there would be stubs between
# two halos whose rails the power grid could only feed over the tiles.
set keepouts {}
set previous_x [$core xMin]
set channel_top [expr {[[[lindex $tiles 0] getBBox] yMax] + [dbu $macro_halo]}]
foreach inst $tiles {
  set box [$inst getBBox]
  lappend keepouts [list $previous_x $spine_top [$box xMin] $channel_top]
  set previous_x [$box xMax]
}
lappend keepouts [list $previous_x $spine_top [$core xMax] $channel_top]
lappend keepouts [list [$core xMin] $spine_top [$core xMax] $tile_y]
foreach box $keepouts {
  create_blockage -region [lmap value $box {microns $value}]
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows under the keep-outs go, with their taps, so that nothing can be placed there
proc inside_keepout {box} {
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell && [inside_keepout [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
set removed 0
foreach row [$block getRows] {
  if {[inside_keepout [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed rows under the keep-outs"

# Every row that is left must hold a tap, or its cells would break the tap rule
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    puts [format "row %s at (%.3f %.3f), %.3f um long, has no tap" [$row getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box dx]]]
    incr bare
  }
}
if {$bare} {
  error "$bare rows have no tap"
}

source $level_dir/pins.tcl
source $level_dir/regions.tcl
source $level_dir/pdn.tcl

save_stage 2_floorplan
