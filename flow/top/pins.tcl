# Top level pins, placed from the data flow
#
# Sourced by floorplan.tcl once the tiles and SRAMs stand.

# The tile pin that a port reaches through buffers and inverters, if any
proc tile_pin_of_port {name} {
  set bterm [$::block findBTerm $name]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [lsearch -all -inline -not [list [$bterm getNet]] NULL]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::tile_master} {
          return $iterm
        }
        if {[[$inst getMaster] isBlock] || [$iterm isInputSignal] != $forward} {
          continue
        }
        set inputs {}
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            lappend inputs $other
          } elseif {[$other isOutputSignal]} {
            lappend outputs $other
          }
        }
        if {[llength $inputs] != 1 || [llength $outputs] != 1} {
          continue
        }
        set far [lindex [expr {$forward ? $outputs : $inputs}] 0]
        if {[$far getNet] ne "NULL"} {
          lappend next [$far getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports over a stretch of the south edge, in the order given
proc pins_along_south {names x_from x_to} {
  set step [expr {double($x_to - $x_from) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {int($x_from + ($index + 0.5) * $step)}]
    place_pin -pin_name $name -layer $::pin_layer_north_south \
      -location [list [microns $x] 0] -force_to_die_boundary
    incr index
  }
}

# Pins snap onto the edge's track, and a note for each would fill the log
suppress_message PPL 70

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# Texels
#
# Every tex_data bit and tex_valid sit straight above the tile pin that
# drives them. tex_ready goes to all tiles along the north channel.
foreach name [concat [port_names tex_data*] [port_names tex_valid]] {
  set iterm [tile_pin_of_port $name]
  if {$iterm eq ""} {
    error "$name reaches no tile pin"
  }
  place_pin -pin_name $name -layer $pin_layer_north_south \
    -location [list [microns [[$iterm getBBox] xCenter]] [microns [$die yMax]]] \
    -force_to_die_boundary
}
place_pin -pin_name tex_ready -layer $pin_layer_north_south \
  -location [list [microns $centre_x] [microns [$die yMax]]] -force_to_die_boundary

# Clock at the centre of the south edge
place_pin -pin_name clk -layer $pin_layer_north_south \
  -location [list [microns $centre_x] 0] -force_to_die_boundary

# Cache returns
#
# fill_data[64m+63:64m] is word m of the line, which SRAM m stores, so its
# pins face that SRAM's channel.
set word_bits [expr {[llength [port_names fill_data*]] / [llength $srams]}]
foreach inst $srams {
  regexp {\[(\d+)\]} [plain_name $inst] -> m
  set box [$inst getBBox]
  if {[info exists fill_pin_spans] && [dict exists $fill_pin_spans [$inst getName]]} {
    lassign [dict get $fill_pin_spans [$inst getName]] from to
  } elseif {[$inst getOrient] eq "R0"} {
    set from [expr {[$box xMin] - $sram_gap}]
    set to [$box xMin]
  } else {
    set from [$box xMax]
    set to [expr {[$box xMax] + $sram_gap}]
  }
  set names {}
  for {set bit [expr {$word_bits * $m}]} {$bit < $word_bits * ($m + 1)} {incr bit} {
    lappend names "fill_data\[$bit\]"
  }
  pins_along_south $names $from $to
}

# Scan ports by the tile that they reach, if any
set tile_scan {}
set middle_scan {}
foreach name [concat [port_names scan_in*] [port_names scan_out*]] {
  set iterm [tile_pin_of_port $name]
  if {$iterm eq ""} {
    lappend middle_scan $name
  } else {
    dict lappend tile_scan [$iterm getInst] $name
  }
}

# Control ports, requests and the top's scan ports under the control logic
#
# The request data come in texel order, west to east, on either side of the
# clock pin, with the handshake and control ports beside the clock.
set west_inner [[[lindex $srams [expr {$half - 1}]] getBBox] xMax]
set east_inner [[[lindex $srams $half] getBBox] xMin]
set request_bits [port_names req_data*]
set split [expr {[llength $request_bits] / 2}]
set control [concat [port_names fill_valid] [port_names fill_line*] [port_names fill_ready] \
  [port_names req_valid] [port_names req_config] [port_names req_ready] [port_names rst_n] \
  [port_names scan_en] $middle_scan]
set control_west [lrange $control 0 [expr {[llength $control] / 2 - 1}]]
set control_east [lrange $control [expr {[llength $control] / 2}] end]
set gap [dbu 1.0]
pins_along_south [concat [lrange $request_bits 0 [expr {$split - 1}]] $control_west] \
  $west_inner [expr {$centre_x - $gap}]
pins_along_south [concat $control_east [lrange $request_bits $split end]] \
  [expr {$centre_x + $gap}] $east_inner

# Tile scan ports on free tracks
#
# A tile's scan ports stand under the middle half of their tile, among the
# fill_data and req_data pins. Each takes the track nearest its even share
# of that stretch that has free tracks on both sides and lies east of the
# tile's previous scan port.
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_north_south]
set pitch [$pin_layer getPitch]
set first_track [lindex [[$block findTrackGrid $pin_layer] getGridX] 0]
set tile_scan_names [concat {*}[dict values $tile_scan]]

# Tracks taken on the south edge
set taken [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $tile_scan_names} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin] && [$box getTechLayer] eq $pin_layer} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        dict set taken [expr {round(double($x - $first_track) / $pitch)}] 1
      }
    }
  }
}

dict for {inst names} $tile_scan {
  set box [$inst getBBox]
  set quarter [expr {([$box xMax] - [$box xMin]) / 4}]
  set from [expr {[$box xMin] + $quarter}]
  set to [expr {[$box xMax] - $quarter}]
  set lowest [expr {int(ceil(double($from - $first_track) / $pitch))}]
  set highest [expr {int(floor(double($to - $first_track) / $pitch))}]
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set wanted [expr {round(($from + ($index + 0.5) * $step - $first_track) / $pitch)}]
    set track ""
    for {set shift 0} {$track eq "" && $shift <= $highest - $lowest} {incr shift} {
      foreach candidate [list [expr {$wanted - $shift}] [expr {$wanted + $shift}]] {
        if {$candidate >= $lowest && $candidate <= $highest
            && ![dict exists $taken [expr {$candidate - 1}]]
            && ![dict exists $taken $candidate]
            && ![dict exists $taken [expr {$candidate + 1}]]} {
          set track $candidate
          break
        }
      }
    }
    if {$track eq ""} {
      error "$name finds no free track under the middle half of [plain_name $inst]"
    }
    dict set taken $track 1
    set lowest [expr {$track + 2}]
    place_pin -pin_name $name -layer $pin_layer_north_south \
      -location [list [microns [expr {$first_track + $track * $pitch}]] 0] -force_to_die_boundary
    incr index
  }
}

# Every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

# Spacing of the pins
#
# Pins of different nets must stand at least two tracks apart along every
# edge, which leaves the chip's router a free track between neighbouring
# pins.
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [expr {[$bterm getNet] eq "NULL" ? [$bterm getName] : [[$bterm getNet] getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        error "[$bterm getName] has a pin off the die's edge"
      }
      if {$edge in {south north}} {
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      dict lappend edges "$edge [$layer getName]" [list $along [$bterm getName] $net]
    }
  }
}

set closest ""
set crowded {}
dict for {key pins} $edges {
  lassign $key edge layer_name
  set limit [expr {2 * [[[ord::get_db_tech] findLayer $layer_name] getPitch]}]
  set pins [lsort -integer -index 0 $pins]
  set count [llength $pins]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pins $i] along name net
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $pins $j] other_along other_name other_net
      if {$other_net eq $net} {
        continue
      }
      set distance [expr {$other_along - $along}]
      set pair [format "%s at %.3f and %s at %.3f on the %s edge, %.3f um apart" \
        $name [microns $along] $other_name [microns $other_along] $edge [microns $distance]]
      if {$closest eq "" || $distance < [lindex $closest 0]} {
        set closest [list $distance $pair]
      }
      if {$distance >= $limit} {
        break
      }
      lappend crowded $pair
    }
  }
}
puts "closest pins of different nets: [lindex $closest 1]"
if {[llength $crowded]} {
  foreach pair [lrange $crowded 0 9] {
    puts "closer than two tracks: $pair"
  }
  error "[llength $crowded] pairs of pins of different nets stand closer than two tracks"
}
