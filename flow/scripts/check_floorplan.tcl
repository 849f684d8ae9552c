# Floorplan and scan targets of a placed DEF, against the flow's settings
#
# Run in OpenROAD with CHECK_DEF, CHECK_SETTINGS and CHECK_LIMITS (the
# level's locked sign-off limits) in the environment. Every failed item is
# printed and the run exits with 1.

source [file dirname [info script]]/../common/libraries.tcl
source $::env(CHECK_SETTINGS)

read_lef [tech_lef]
foreach lef [cell_lefs $all_vts] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Utilization and outline
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
verdict [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
  [format "utilization %.3f, target %.2f within %.2f" $utilization $core_utilization $utilization_tolerance]
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict [expr {abs($aspect - $core_aspect) <= 0.02 * $core_aspect}] \
  [format "core %.2f x %.2f um, aspect %.3f, target %.2f" [microns [$core dx]] [microns [$core dy]] $aspect $core_aspect]

# Keep-outs: cells inside the core, and clear of every named keep-out
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict [expr {![llength $outside]}] "[llength $outside] cells outside the core [lrange $outside 0 4]"
foreach {name area} $keepouts {
  lassign [lmap value $area {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend inside [$inst getName]
    }
  }
  verdict [expr {![llength $inside]}] "keep-out $name holds [llength $inside] cells"
}

# Pin sides and layers
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc pin_side {box} {
  global die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend wrong "$name has no pin"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      lappend wrong "$name on $layer"
    }
    continue
  }
  incr signal_pins
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [pin_side $box]
  set pin_layer [expr {$side in {north south} ? $pin_layer_north_south : $pin_layer_east_west}]
  if {$side ne $expected} {
    lappend wrong "$name on the $side edge, not $expected"
  } elseif {$layer ne $pin_layer} {
    lappend wrong "$name on $layer, not $pin_layer"
  }
  set pin_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
}
verdict [expr {![llength $wrong]}] "$signal_pins signal pins on their sides and layers [lrange $wrong 0 4]"

proc bits_of {bus} {
  set bits {}
  foreach name [array names ::pin_x] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $bus} {
      lappend bits [list $bit $::pin_x($name)]
    }
  }
  return [lsort -integer -index 0 $bits]
}

foreach bus $pin_ascending {
  set previous -1
  set ordered [expr {[llength [bits_of $bus]] > 1}]
  foreach bit [bits_of $bus] {
    if {[lindex $bit 1] <= $previous} {
      set ordered 0
    }
    set previous [lindex $bit 1]
  }
  verdict $ordered "$bus in bit order from west to east"
}

set lanes [llength [bits_of $lane_count_bus]]
verdict [expr {$lanes > 1}] "$lanes lanes by the width of $lane_count_bus"
foreach bus $pin_lanes {
  set bits [bits_of $bus]
  set per_lane [expr {[llength $bits] / max($lanes, 1)}]
  if {$per_lane == 0} {
    verdict 0 "$bus has no pins to split into lanes"
    continue
  }
  set ordered 1
  for {set lane 1} {$lane < $lanes} {incr lane} {
    set west [lmap bit [lrange $bits [expr {($lane - 1) * $per_lane}] [expr {$lane * $per_lane - 1}]] {lindex $bit 1}]
    set east [lmap bit [lrange $bits [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]] {lindex $bit 1}]
    if {[tcl::mathfunc::max {*}$west] >= [tcl::mathfunc::min {*}$east]} {
      set ordered 0
    }
  }
  verdict $ordered "$bus split into $lanes lanes from west to east"
}

foreach name $pin_centre {
  set offset [microns [expr {abs($pin_x($name) - ([$die xMin] + [$die xMax]) / 2)}]]
  verdict [expr {$offset <= 1.0}] [format "%s %.2f um from the centre of its edge" $name $offset]
}

# Macros
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr macros
    verdict [expr {[$inst getOrient] in $macro_orientations}] \
      "macro [$inst getName] in [$inst getOrient], allowed $macro_orientations"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      "macro [$inst getName] fixed"
  }
}
puts "note  $macros macros"

# Supplies: every supply pin of every cell on a net of its kind
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $kind} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $open_supply]}] "[llength $open_supply] supply pins off their net [lrange $open_supply 0 4]"

# Scan
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDF} $master]} {
    lappend scan_flops $inst
  }
}
verdict [expr {![llength $plain]}] "[llength $plain] flip-flops without scan [lrange $plain 0 4]"

set scan_enable [[$block findBTerm scan_en] getNet]
set loose {}
foreach flop $scan_flops {
  set enable [[$flop findITerm SE] getNet]
  set input [[$flop findITerm SI] getNet]
  if {$input eq "NULL" || $input eq ""} {
    lappend loose "[$flop getName]/SI"
  }
  if {$enable eq "NULL" || $enable eq ""} {
    lappend loose "[$flop getName]/SE"
  }
}
verdict [expr {![llength $loose]}] "[llength $scan_flops] scan flip-flops with SI and SE driven [lrange $loose 0 4]"

# Chains where stitched: from each scan_in port through SI to QN, until a
# net that reaches a scan_out port
proc flop_on_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set chains 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {[set flop [flop_on_input $net]] ne "" && $length <= [llength $scan_flops]} {
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$length > 0} {
    incr chains
    incr chained $length
    set ends [lmap port [$net getBTerms] {$port getName}]
    verdict [string match scan_out* [lindex $ends 0]] "chain from [$bterm getName] of $length flip-flops ends at $ends"
  }
}
if {$chains == 0} {
  puts "note  scan chains are not stitched yet"
} else {
  verdict [expr {$chains == $scan_chains && $chained == [llength $scan_flops]}] \
    "$chains chains of $scan_chains hold $chained of [llength $scan_flops] scan flip-flops"
}

# Routing layers: the flow's settings against the sign-off limits, and the
# layout against the settings
set limits [open $::env(CHECK_LIMITS)]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $text -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> limit_supply_layer
verdict [expr {$max_routing_layer eq $limit_layer}] "signal routing up to $max_routing_layer, limit $limit_layer"
verdict [expr {$supply_pin_layer eq $limit_supply_layer}] "supply pins on $supply_pin_layer, limit $limit_supply_layer"

set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {$box ne "" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
  }
}
verdict [expr {![llength $high]}] "[llength $high] shapes above $max_routing_layer [lrange $high 0 4]"

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
