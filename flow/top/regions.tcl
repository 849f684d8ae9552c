# Placement regions for the spine's units
#
# Sourced by floorplan.tcl. A region is a fence: the placer keeps its cells
# inside and all others out. So each region takes the named registers and
# clock gates of its unit together with the logic that only they read, and
# logic shared between units (the read-bus repeaters) stays free.

# Region of a register or clock gate by its name: slice_T, sram_M, control, or none
proc region_of {name} {
  if {[regexp {^g_xbar\[(\d+)\]\.} $name -> t]} {
    return slice_$t
  }
  if {[regexp {^g_ram\[(\d+)\]\.} $name -> m]} {
    return sram_$m
  }
  # Word m of the line is SRAM m's write data
  if {[regexp {^u_fill\.write_data\[(\d+)\]} $name -> bit]} {
    return sram_[expr {$bit / 64}]
  }
  if {[regexp {^u_(request|desc_table|pass_sched|hold|fill)\.} $name]} {
    return control
  }
  return ""
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"}]
}

# Logic cells in the fan-in of the given input pins, up to registers, blocks and ports
proc fan_in {iterms} {
  set found [dict create]
  set pending $iterms
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {![is_logic $inst] || [dict exists $found $inst]} {
        continue
      }
      dict set found $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return [dict keys $found]
}

# Named cells, and the pins whose fan-in belongs to the unit: register and
# gate inputs, the SRAM's inputs, and the lane inputs of the tile above a slice
set members [dict create]
set named [dict create]
set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $tap_cell || ([$master isBlock] && [$master getName] ne $sram_master)} {
    continue
  }
  set region [region_of [plain_name $inst]]
  if {$region eq ""} {
    continue
  }
  if {![$master isBlock]} {
    dict lappend members $region $inst
    dict incr named $region
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend sinks $region $iterm
    }
  }
}
foreach inst $tiles {
  regexp {\[(\d+)\]} [plain_name $inst] -> t
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match lane_* [[$iterm getMTerm] getName]]} {
      dict lappend sinks slice_$t $iterm
    }
  }
}

# Logic joins a region when no other region reads it
set owners [dict create]
dict for {region pins} $sinks {
  foreach inst [fan_in $pins] {
    dict lappend owners $inst $region
  }
}
set shared 0
dict for {inst regions} $owners {
  if {[llength [lsort -unique $regions]] == 1} {
    dict lappend members [lindex $regions 0] $inst
  } else {
    incr shared
  }
}
puts "$shared logic cells are shared between regions and left free"

# Boxes
#
# Slice t lies under tile t, at the top of the spine. SRAM m's region is its
# pin-side channel. The control logic takes the gap between the two halves.
set boxes [dict create]
foreach inst $tiles {
  regexp {\[(\d+)\]} [plain_name $inst] -> t
  set box [$inst getBBox]
  dict set boxes slice_$t [list [$box xMin] [expr {$spine_top - [dbu $slice_depth]}] [$box xMax] $spine_top]
}
set halo [dbu $macro_halo]
foreach inst $srams {
  regexp {\[(\d+)\]} [plain_name $inst] -> m
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $sram_gap}]
    set x1 [expr {[$box xMin] - $halo}]
  } else {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {[$box xMax] + $sram_gap}]
  }
  dict set boxes sram_$m [list $x0 [$box yMin] $x1 [$box yMax]]
}
dict set boxes control [list \
  [expr {[[[lindex $srams [expr {$half - 1}]] getBBox] xMax] + $halo}] [$core yMin] \
  [expr {[[[lindex $srams $half] getBBox] xMin] - $halo}] $spine_top]

# A region without registers of its own means the names have changed
dict for {name box} $boxes {
  if {![dict exists $named $name]} {
    error "region $name matches no register"
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set area 0.0
  foreach inst [dict get $members $name] {
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  lassign $box x0 y0 x1 y1
  puts [format "region %-9s %5d cells, %6.1f um2 in (%.2f %.2f) (%.2f %.2f), %.0f%% of its box" $name \
    [llength [dict get $members $name]] [expr {$area / [dbu 1] / [dbu 1]}] \
    {*}[lmap value $box {microns $value}] [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
}

# The control logic is mostly wide AND-OR cells, whose pins the router
# cannot reach where they are packed at the placer's density. A partial
# blockage caps the whole control box below that.
create_blockage -region [lmap value [dict get $boxes control] {microns $value}] \
  -max_density $control_max_density

# Strip above the tiles
#
# It takes only the port buffers of tex_data, tex_valid and tex_ready, which
# the repair step adds. Until then it stays empty, so that nothing else
# settles between the tiles and their ports.
set tile_top [[[lindex $tiles 0] getBBox] yMax]
set strip [odb::dbRegion_create $block texel_ports]
odb::dbBox_create $strip [$core xMin] [expr {$tile_top + $halo}] [$core xMax] [$core yMax]
$strip setRegionType EXCLUSIVE

