# Floorplan and scan targets of a placed DEF, against the flow's settings
#
# Run in OpenROAD with CHECK_DEF, CHECK_SETTINGS and CHECK_LIMITS (the
# level's locked sign-off limits) in the environment, and the variables
# that the level's macro views name. Items follow the settings that the
# level has: the tile's utilization and lanes, the top's row of macros
# along the north edge. Every failed item is printed and the run exits
# with 1.
#
# With CHECK_PENDING (the pending list) and CHECK_NAME, an item that fails
# and whose NAME:ITEM row has a reason is reported OPEN instead; a row whose
# item passes, a row without a reason and a row that names no item of this
# check fail, as the clock targets' check treats its rows. Items with a
# name: utilization.

source [file dirname [info script]]/../common/libraries.tcl
foreach settings $::env(CHECK_SETTINGS) {
  source $settings
}

read_lef [tech_lef]
foreach lef [concat [cell_lefs $all_vts] [macro_files lef]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set opened 0

# Rows of the pending list for this check: item -> reason
set pending [dict create]
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
  if {![info exists ::env(CHECK_NAME)] || $::env(CHECK_NAME) eq ""} {
    puts "FAIL  CHECK_PENDING needs CHECK_NAME"
    exit 1
  }
  set file [open $::env(CHECK_PENDING)]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    regexp {^(\S+)\s*(.*)$} $line -> key reason
    set parts [split $key :]
    if {[llength $parts] < 2 || ![string match [lindex $parts 0] $::env(CHECK_NAME)]} {
      continue
    }
    if {[string trim $reason] eq ""} {
      puts "FAIL  $::env(CHECK_PENDING):$number: row $key has no reason"
      incr failures
      continue
    }
    dict set pending [join [lrange $parts 1 end] :] [string trim $reason]
  }
  close $file
}
set judged {}

proc verdict {ok text {item ""}} {
  if {$item ne ""} {
    lappend ::judged $item
  }
  if {$item ne "" && [dict exists $::pending $item]} {
    if {$ok} {
      puts "FAIL  $text (pending row $::env(CHECK_NAME):$item, but met)"
      incr ::failures
    } else {
      puts "OPEN  $text (pending row $::env(CHECK_NAME):$item)"
      incr ::opened
    }
  } elseif {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline: the core is the die less the margin on every side
set margins [lmap value [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {microns $value}]
set even 1
foreach margin $margins {
  if {abs($margin - $core_margin) > 0.001} {
    set even 0
  }
}
verdict $even [format "die %.2f x %.2f um, core margins %s um, target %.2f" \
  [microns [$die dx]] [microns [$die dy]] [lmap margin $margins {format %.3f $margin}] $core_margin]

# Utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
if {[info exists core_utilization]} {
  verdict [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
    [format "utilization %.3f, target %.2f within %.2f" $utilization $core_utilization $utilization_tolerance] \
    utilization
  set aspect [expr {double([$core dy]) / [$core dx]}]
  verdict [expr {abs($aspect - $core_aspect) <= 0.02 * $core_aspect}] \
    [format "core %.2f x %.2f um, aspect %.3f, target %.2f" [microns [$core dx]] [microns [$core dy]] $aspect $core_aspect]
} else {
  puts [format "note  utilization %.3f, macros included" $utilization]
}

# Keep-outs: cells inside the core, and clear of every named keep-out
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict [expr {![llength $outside]}] "[llength $outside] cells outside the core [lrange $outside 0 4]"
if {![info exists keepouts]} {
  set keepouts {}
}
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

if {![info exists pin_ascending]} {
  set pin_ascending {}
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

# Lanes and the centre pins, where the level has them
if {[info exists lane_count_bus]} {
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
}

# Macros: fixed, and in the orientation that their master has on their
# half of the die
set macros {}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set half [expr {([$box xMin] + [$box xMax]) / 2 < $die_centre ? "west" : "east"}]
  if {[dict exists $macro_orientations $master $half]} {
    set expected [dict get $macro_orientations $master $half]
    verdict [expr {[$inst getOrient] eq $expected}] \
      "macro [$inst getName] in the $half half in [$inst getOrient], expected $expected"
  } else {
    verdict 0 "macro [$inst getName] of $master has no orientation in the settings"
  }
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "macro [$inst getName] fixed"
}
puts "note  [llength $macros] macros"
set overlaps {}
foreach inst $macros {
  foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      lappend overlaps "[$inst getName] and [$other getName]"
    }
  }
}
verdict [expr {![llength $overlaps]}] "[llength $overlaps] overlaps between macros [lrange $overlaps 0 1]"

# Row of macros along the north edge, with narrow channels that hold no cells
if {[info exists row_macro]} {
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $row_macro} {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
  }
  set row [lmap pair [lsort -integer -index 0 $row] {lindex $pair 1}]
  verdict [expr {[llength $row] > 0}] "[llength $row] $row_macro macros in the row"
  if {[llength $row]} {
    set first [[lindex $row 0] getBBox]
    set aligned 1
    foreach inst $row {
      if {[[$inst getBBox] yMin] != [$first yMin]} {
        set aligned 0
      }
    }
    verdict $aligned "$row_macro macros on one row"
    set north [microns [expr {[$core yMax] - [$first yMax]}]]
    verdict [expr {$north <= $max_channel}] \
      [format "row %.2f um below the core's north edge, limit %.1f" $north $max_channel]

    # Channels: between neighbours and at both ends of the row
    set edges [list [$core xMin]]
    foreach inst $row {
      set box [$inst getBBox]
      lappend edges [$box xMin] [$box xMax]
    }
    lappend edges [$core xMax]
    proc in_channel {box x0 x1 y0 y1} {
      return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
    }
    set widest 0.0
    set rows {}
    set fixed {}
    set loose {}
    foreach {x0 x1} $edges {
      set width [microns [expr {$x1 - $x0}]]
      set widest [expr {max($widest, $width)}]
      foreach row [$block getRows] {
        if {[in_channel [$row getBBox] $x0 $x1 [$first yMin] [$first yMax]]} {
          lappend rows [$row getName]
        }
      }
      foreach inst [$block getInsts] {
        if {[in_channel [$inst getBBox] $x0 $x1 [$first yMin] [$first yMax]]} {
          if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend loose [$inst getName]
          } else {
            lappend fixed [$inst getName]
          }
        }
      }
    }
    verdict [expr {$widest <= $max_channel}] [format "widest channel of the row %.2f um, limit %.1f" $widest $max_channel]
    set rows [lsort -unique $rows]
    verdict [expr {![llength $rows]}] "[llength $rows] rows in the row's channels [lrange $rows 0 4]"
    verdict [expr {![llength $fixed]}] "[llength $fixed] fixed cells in the row's channels [lrange $fixed 0 4]"

    # Global placement can leave a few of its buffers over a channel. With
    # no rows there, legalization moves them out, so they are only counted.
    if {[llength $loose]} {
      puts "note  [llength $loose] cells not yet legalized over the row's channels [lrange $loose 0 4]"
    }
  }
}

# Channels between macros of each kind that the settings name, where they
# stand side by side in the same half of the die and overlap in height
if {[info exists channel_macros]} {
  foreach kind $channel_macros {
    set widest 0.0
    set pairs 0
    foreach half {west east} {
      set group {}
      foreach inst $macros {
        set box [$inst getBBox]
        set side [expr {([$box xMin] + [$box xMax]) / 2 < $die_centre ? "west" : "east"}]
        if {[[$inst getMaster] getName] eq $kind && $side eq $half} {
          lappend group [list [$box xMin] $inst]
        }
      }
      set group [lmap pair [lsort -integer -index 0 $group] {lindex $pair 1}]
      foreach a [lrange $group 0 end-1] b [lrange $group 1 end] {
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$box_a yMax] > [$box_b yMin] && [$box_a yMin] < [$box_b yMax]} {
          incr pairs
          set widest [expr {max($widest, [microns [expr {[$box_b xMin] - [$box_a xMax]}]])}]
        }
      }
    }
    verdict [expr {$pairs > 0 && $widest <= $max_channel}] \
      [format "widest channel between %s macros %.3f um over %d pairs, limit %.1f" $kind $widest $pairs $max_channel]
  }
}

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
  set members {}
  while {[set flop [flop_on_input $net]] ne "" && $length <= [llength $scan_flops]} {
    incr length
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$length > 0} {
    incr chains
    incr chained $length
    set ends [lmap port [$net getBTerms] {$port getName}]
    verdict [string match scan_out* [lindex $ends 0]] "chain from [$bterm getName] of $length flip-flops ends at $ends"

    # A flip-flop that samples a port may be a synchronizer's first stage
    set sampling {}
    foreach flop [list [lindex $members 0] [lindex $members end]] {
      set data [[$flop findITerm D] getNet]
      if {$data ne "NULL" && [llength [$data getBTerms]]} {
        lappend sampling [$flop getName]
      }
    }
    verdict [expr {![llength $sampling]}] \
      "chain from [$bterm getName] ends on [llength $sampling] flip-flops that sample a port [lrange $sampling 0 1]"
  }
}
if {$chains == 0} {
  puts "note  scan chains are not stitched yet"
} else {
  verdict [expr {$chains == $scan_chains && $chained == [llength $scan_flops]}] \
    "$chains chains of $scan_chains hold $chained of [llength $scan_flops] scan flip-flops"
}

# Routing layers: the flow's settings against the sign-off limits, and the
# layout against the settings. Supply straps may reach the supply pins' layer.
set limits [open $::env(CHECK_LIMITS)]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $text -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> limit_supply_layer
verdict [expr {$max_routing_layer eq $limit_layer}] "signal routing up to $max_routing_layer, limit $limit_layer"
verdict [expr {$supply_pin_layer eq $limit_supply_layer}] "supply pins on $supply_pin_layer, limit $limit_supply_layer"

set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $supply_pin_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  set box [pin_box $bterm]
  if {$box ne "" && [[$box getTechLayer] getRoutingLevel] > $limit} {
    lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
  }
}
verdict [expr {![llength $high]}] \
  "[llength $high] signal shapes above $max_routing_layer or supply shapes above $supply_pin_layer [lrange $high 0 4]"

foreach item [dict keys $pending] {
  if {$item ni $judged} {
    puts "FAIL  pending row $::env(CHECK_NAME):$item names no item of this check"
    incr failures
  }
}
if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
if {$opened} {
  puts "check_floorplan: $opened items open on the pending list, all others passed"
} else {
  puts "check_floorplan: all items passed"
}
