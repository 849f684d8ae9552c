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
set word_bits 64
foreach inst $srams {
  regexp {\[(\d+)\]} [plain_name $inst] -> m
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set from [expr {[$box xMin] - [dbu $sram_channel]}]
    set to [$box xMin]
  } else {
    set from [$box xMax]
    set to [expr {[$box xMax] + [dbu $sram_channel]}]
  }
  set names {}
  for {set bit [expr {$word_bits * $m}]} {$bit < $word_bits * ($m + 1)} {incr bit} {
    lappend names "fill_data\[$bit\]"
  }
  pins_along_south $names $from $to
}

# Scan chains of the tiles face their tile, the top's own face the middle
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
dict for {inst names} $tile_scan {
  set box [$inst getBBox]
  set quarter [expr {[$box dx] / 4}]
  pins_along_south $names [expr {[$box xMin] + $quarter}] [expr {[$box xMax] - $quarter}]
}

# Control ports, requests and the rest of the scan ports under the control logic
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
