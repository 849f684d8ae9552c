# Hold cells of a saved top stage and the hold paths that they delay, at one corner
#
# Environment: HOLD_DEF, HOLD_SPEF, HOLD_TILE_VIEWS, HOLD_SDC, HOLD_CORNER
# (FF, SS or TT), HOLD_REPORT, PLATFORM_DIR, THREADS, and
# HOLD_TILE_TIMING_VIEWS for the tile's Liberty views if not beside its LEF

source flow/common/libraries.tcl

set corner $::env(HOLD_CORNER)
set def $::env(HOLD_DEF)
set spef $::env(HOLD_SPEF)
set tile_views $::env(HOLD_TILE_VIEWS)
set tile_timing_views $tile_views
if {[info exists ::env(HOLD_TILE_TIMING_VIEWS)] && $::env(HOLD_TILE_TIMING_VIEWS) ne ""} {
  set tile_timing_views $::env(HOLD_TILE_TIMING_VIEWS)
}
set sdc $::env(HOLD_SDC)
set sram_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
set_thread_count $::env(THREADS)

# A session that cannot run leaves its reason where the report would be
proc fail {message} {
  puts "FAIL $message"
  set channel [open $::env(HOLD_REPORT) w]
  puts $channel "fail\t$message"
  close $channel
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  return $path
}

# Views, the stage and its parasitics
read_lef [tech_lef]
foreach lef [cell_lefs {LVT RVT SLVT}] {
  read_lef $lef
}
read_lef [need $tile_views/tfu_tile.lef]
read_lef [need $sram_lef]
foreach lib [liberty_files $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_liberty [need $tile_timing_views/tfu_tile_[string tolower $corner].lib]
read_liberty [need $sram_lib]
read_def [need $def]

# The extraction leaves the digest of the DEF that it read beside the
# parasitics, and parasitics of another layout would time these wires wrong
set channel [open [need $spef.source]]
set recorded [lindex [split [read $channel]] 0]
close $channel
if {$recorded ne [lindex [exec sha256sum $def] 0]} {
  fail "$spef was extracted from another layout than $def"
}
read_spef $spef

# Constraints after the parasitics, as flat timing reads them. scan_en is
# left free, as the layout's hold repair sees it, since that repair gave
# the shift paths their hold cells too.
set ::clock_tree_built 1
read_sdc [need $sdc]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc is_hold_cell {cell} {
  return [expr {[regexp {^hold\d+$} [get_name $cell]] || [regexp {^HB.*_ASAP7_75t_} [get_property $cell ref_name]]}]
}

# Hold cells: the hold repair's (hold<N>) and every delay cell, with their
# LEF sizes. The database's own count must agree, so that a name that the
# timing graph spells otherwise cannot drop a cell.
set cells [dict create]
foreach cell [concat [get_cells -quiet hold*] [get_cells -quiet -filter "ref_name =~ HB*_ASAP7_75t_*" *]] {
  if {![is_hold_cell $cell] || [dict exists $cells [get_name $cell]]} {
    continue
  }
  set master [get_property $cell ref_name]
  set size [[ord::get_db] findMaster $master]
  set area [expr {double([$size getWidth]) * [$size getHeight] / $dbu / $dbu}]
  dict set cells [get_name $cell] [list $cell $master $area]
}
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] || [regexp {^HB.*_ASAP7_75t_} [[$inst getMaster] getName]]} {
    incr counted
  }
}
if {$counted != [dict size $cells]} {
  fail "the database holds $counted hold cells, the timing graph [dict size $cells]"
}

# Each chain forward to the first pins that are no hold cell's input
set chain_ends [dict create]
dict for {name record} $cells {
  set ends {}
  set todo [list [lindex $record 0]]
  set seen [dict create]
  while {[llength $todo]} {
    set cell [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $out]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set owner [get_cells -of_objects $load]
        if {[is_hold_cell $owner]} {
          if {![dict exists $seen [get_name $owner]]} {
            dict set seen [get_name $owner] 1
            lappend todo $owner
          }
        } else {
          lappend ends [get_full_name $load]
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        lappend ends [get_full_name $port]
      }
    }
  }
  dict set chain_ends $name [lsort -unique $ends]
}

set lines [list "corner\t$corner" "def\t$def" "spef\t$spef" "sdc\t$sdc" "tile_views\t$tile_timing_views"]

# Leakage at TT of each cell, as report_power counts it
if {$corner eq "TT"} {
  set scene [sta::cmd_scene]
  dict for {name record} $cells {
    lassign $record cell master area
    set power [sta::instance_power $cell $scene]
    if {[llength $power] != 4} {
      fail "no power figures for $name"
    }
    lappend lines [format "cell\t%s\t%s\t%.4f\t%.9f\t%s" $name $master $area [expr {[lindex $power 2] * 1e6}] \
      [join [dict get $chain_ends $name] " "]]
  }
  lappend lines "end\t[dict size $cells]\t0"
  set channel [open $::env(HOLD_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
  puts "hold cells at TT: [dict size $cells]"
  exit 0
}

dict for {name record} $cells {
  lassign $record cell master area
  lappend lines [format "cell\t%s\t%s\t%.4f\t-\t%s" $name $master $area [join [dict get $chain_ends $name] " "]]
}

# Clock gates whose output a clock path passes
proc gates_on {pins} {
  set gates {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set owner [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $owner ref_name]] && [get_property $pin direction] eq "output"} {
      lappend gates [get_name $owner]
    }
  }
  return $gates
}

# The worst hold path through each chain end
#
# Terms in ps: the capture clock's arrival, the launch clock's arrival at
# the startpoint's clock pin (an input port's own arrival), the library
# hold time or minimum output delay, and the hold cells' own delay on the
# path, from the input to the output of each.
set paths 0
foreach end [lsort -unique [concat {*}[dict values $chain_ends]]] {
  set object [get_pins -quiet $end]
  if {$object eq ""} {
    set object [get_ports $end]
  }
  set found [find_timing_paths -through $object -path_delay min -group_path_count 1]
  if {![llength $found]} {
    set found [find_timing_paths -to $object -path_delay min -group_path_count 1]
  }
  set worst ""
  foreach path_end $found {
    if {![$path_end is_unconstrained]} {
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
  }
  if {$worst eq ""} {
    lappend lines "nopath\t$end"
    continue
  }

  set endpoint [$worst pin]
  if {[get_property $endpoint is_port]} {
    set end_master port
    set end_pin [get_full_name $endpoint]
  } else {
    set end_master [get_property [get_cells -of_objects $endpoint] ref_name]
    set end_pin [get_property $endpoint lib_pin_name]
  }

  # Hold cells' own delay along the data path
  set points [$worst points]
  set hold_delay 0.0
  set hold_count 0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set owner [get_cells -of_objects $pin]
      if {[is_hold_cell $owner] && ![get_property [$previous pin] is_port]
          && [get_name [get_cells -of_objects [$previous pin]]] eq [get_name $owner]} {
        set hold_delay [expr {$hold_delay + [$point arrival] - [$previous arrival]}]
        incr hold_count
      }
    }
    set previous $point
  }

  # Launch clock: the pins of the data path beyond its startpoint
  set start [$worst startpoint]
  if {[get_property $start is_port]} {
    set start_master port
  } else {
    set start_master [get_property [get_cells -of_objects $start] ref_name]
  }
  set data_pins [[$worst path] pins]
  set index [lsearch -exact [lmap pin $data_pins {get_full_name $pin}] [get_full_name $start]]
  set launch_pins [lrange $data_pins [expr {$index + 1}] end]
  if {[llength $launch_pins]} {
    set clock_pin [lindex $launch_pins 0]
    set launch [get_property $clock_pin arrival_min_rise]
    if {$launch eq ""} {
      fail "no clock arrival at [get_full_name $clock_pin]"
    }
    set launch [format %.2f $launch]
  } else {
    set launch [ps [[lindex $points 0] arrival]]
  }

  set capture_pins {}
  set capture_path [$worst target_clk_path]
  if {$capture_path ne "NULL" && $capture_path ne ""} {
    set capture_pins [$capture_path pins]
  }
  set shared {}
  set launch_gates [gates_on $launch_pins]
  foreach gate [gates_on $capture_pins] {
    if {$gate in $launch_gates} {
      lappend shared $gate
    }
  }

  lappend lines [join [list path $end [get_full_name $endpoint] $end_master $end_pin [get_full_name $start] $start_master \
    [ps [$worst slack]] [ps [$worst data_required_time]] [ps [$worst data_arrival_time]] \
    [ps [$worst target_clk_arrival]] $launch [ps [$worst margin]] [ps $hold_delay] $hold_count \
    [expr {[llength $shared] ? [join $shared ,] : "-"}]] \t]
  incr paths
}
lappend lines "end\t[dict size $cells]\t$paths"

set channel [open $::env(HOLD_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts "hold cells at $corner: [dict size $cells], [llength [lsort -unique [concat {*}[dict values $chain_ends]]]] chain ends, $paths timed"
