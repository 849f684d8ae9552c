# Pin windows of a level's abstract, for flow/scripts/abstract_pins.py
#
# An abstract written with -bloat_occupied_layers covers the pins too. Each
# signal pin gets a window on its layer and on the routing layer above,
# where the next level's via lands, and a keep-out on its own layer. Every
# wire shape on those layers inside a window is listed with its net, so
# that the script can open the cover there and add the pin net's own metal
# to the pin, and so is the metal of every via there, which can join two
# pieces of a wire that leave a gap between them.

# A pin's box grown by side across it and by end into the die
proc grown_pin_box {die box side end} {
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$y0 == [$die yMin]} {
    return [list [expr {$x0 - $side}] $y0 [expr {$x1 + $side}] [expr {$y1 + $end}]]
  } elseif {$y1 == [$die yMax]} {
    return [list [expr {$x0 - $side}] [expr {$y0 - $end}] [expr {$x1 + $side}] $y1]
  } elseif {$x0 == [$die xMin]} {
    return [list $x0 [expr {$y0 - $side}] [expr {$x1 + $end}] [expr {$y1 + $side}]]
  } elseif {$x1 == [$die xMax]} {
    return [list [expr {$x0 - $end}] [expr {$y0 - $side}] $x1 [expr {$y1 + $side}]]
  }
  error "a pin at ([$box xMin] [$box yMin]) is not on the die's edge"
}

# The part of the longer box beyond the window's inner end
proc inner_end {die window longer} {
  lassign $window x0 y0 x1 y1
  lassign $longer lx0 ly0 lx1 ly1
  if {$ly1 > $y1} {
    return [list $x0 $y1 $x1 $ly1]
  } elseif {$ly0 < $y0} {
    return [list $x0 $ly0 $x1 $y0]
  } elseif {$lx1 > $x1} {
    return [list $x1 $y0 $lx1 $y1]
  }
  return [list $lx0 $y0 $x0 $y1]
}

# A wire of the next level may end anywhere in a window, and its router
# keeps only the spacing to the tile's metal, not the end-of-line
# keep-out. A wide cap of obstruction beyond the window's inner end holds
# that wire end at the 0.072 um spacing of wide metal, beyond the keep-out.
proc write_pin_windows {path window keepout_side keepout_end {cap 0.072}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  set window_size [expr {round($window * $unit)}]
  set cap_size [expr {round($cap * $unit)}]
  set side [expr {round($keepout_side * $unit)}]
  set end [expr {round($keepout_end * $unit)}]
  set channel [open $path w]

  set windows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set above [[[$box getTechLayer] getUpperLayer] getUpperLayer]
        set grown [grown_pin_box $die $box $window_size $window_size]
        set capped [grown_pin_box $die $box $window_size [expr {$window_size + $cap_size}]]
        set cap [inner_end $die $grown $capped]
        foreach window_layer [list $layer [$above getName]] {
          puts $channel [join [concat window [$bterm getName] $window_layer $grown] "\t"]
          puts $channel [join [concat cap [$bterm getName] $window_layer $cap] "\t"]
          lappend windows [concat $window_layer $grown]
        }
        set keepout [grown_pin_box $die $box $side $end]
        puts $channel [join [concat keepout [$bterm getName] $layer $keepout] "\t"]
      }
    }
  }

  # Windows by layer and by micrometre of x, and a band along the die's
  # edges that holds them all, so that most shapes are passed over at once
  set band 0
  set bins [dict create]
  foreach item $windows {
    lassign $item layer wx0 wy0 wx1 wy1
    set band [expr {max($band, min($wx1 - $wx0, $wy1 - $wy0))}]
    for {set bin [expr {$wx0 / $unit}]} {$bin <= $wx1 / $unit} {incr bin} {
      dict lappend bins $layer,$bin $item
    }
  }
  set pin_layers [lsort -unique [lmap item $windows {lindex $item 0}]]
  set inner [list [expr {[$die xMin] + $band}] [expr {[$die yMin] + $band}] \
                  [expr {[$die xMax] - $band}] [expr {[$die yMax] - $band}]]

  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set rects {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {![$shape isVia]} {
          lappend rects [list shape [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        # A via's shape is the box around all its layers, placed where the
        # via stands: each metal layer's box moves by the same offset
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bbox [$via getBBox]
        set dx [expr {[$shape xMin] - [$bbox xMin]}]
        set dy [expr {[$shape yMin] - [$bbox yMin]}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          lappend rects [list via [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend rects [list shape [[$sbox getTechLayer] getName] \
            [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach rect $rects {
      lassign $rect kind layer x0 y0 x1 y1
      lassign $inner ix0 iy0 ix1 iy1
      if {$layer ni $pin_layers || ($x0 >= $ix0 && $y0 >= $iy0 && $x1 <= $ix1 && $y1 <= $iy1)} {
        continue
      }
      set found 0
      for {set bin [expr {$x0 / $unit}]} {$bin <= $x1 / $unit && !$found} {incr bin} {
        if {![dict exists $bins $layer,$bin]} {
          continue
        }
        foreach item [dict get $bins $layer,$bin] {
          lassign $item item_layer wx0 wy0 wx1 wy1
          if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
            puts $channel [join [list $kind [$net getName] $layer $x0 $y0 $x1 $y1] "\t"]
            set found 1
            break
          }
        }
      }
    }
  }
  close $channel

  # A cell or block with metal on a pin layer inside a window would need its
  # shapes listed too
  set metal [dict create]
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set layers {}
    foreach obstruction [$master getObstructions] {
      lappend layers [$obstruction getTechLayer]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [$box getTechLayer]
        }
      }
    }
    set names {}
    foreach layer [lsort -unique $layers] {
      if {$layer ne "NULL" && [$layer getName] in $pin_layers} {
        lappend names [$layer getName]
      }
    }
    if {[llength $names]} {
      dict set metal [$master getName] $names
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $metal $master]} {
      continue
    }
    set box [$inst getBBox]
    foreach item $windows {
      lassign $item layer wx0 wy0 wx1 wy1
      if {$layer in [dict get $metal $master] && [$box xMin] < $wx1 && [$box xMax] > $wx0
          && [$box yMin] < $wy1 && [$box yMax] > $wy0} {
        error "[$inst getName] has metal on $layer inside the window of a pin"
      }
    }
  }
}
