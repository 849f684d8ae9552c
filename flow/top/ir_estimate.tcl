# Static drop of the placed top on its own grid, against the top's share

source flow/common/setup.tcl
source $level_dir/macros.tcl

load_stage 3_repair SS $all_vts
estimate_parasitics -placement
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance: take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $sram_master { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power_mw * 1e-3}] } \
    $tile_master { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_mw * 1e-3}] }
}

# M9 strap centres of a net
proc strap_centres {net_name} {
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [$box xCenter]
      }
    }
  }
  return [lsort -integer -unique $found]
}

# Sources
#
# The chip's grid lands on the M9 straps every source_pitch in x and y, from
# the first VDD strap and a quarter pitch above the south edge, with each
# VSS point half a pitch east of a VDD point. The same points stand under
# [power] sources in signoff/tfu.toml.
set pitch [dbu $source_pitch]
set vdd_straps [strap_centres VDD]
set vss_straps [strap_centres VSS]
set die [$block getDieArea]
set worst_pct 0.0
foreach {net volts offset} [list VDD $supply_volts 0 VSS 0.0 [expr {$pitch / 2}]] {
  set straps [expr {$net eq "VDD" ? $vdd_straps : $vss_straps}]
  set source_file [report_file ir_$net.src]
  set channel [open $source_file w]
  for {set x [expr {[lindex $vdd_straps 0] + $offset}]} {$x < [$die xMax]} {incr x $pitch} {
    if {$x ni $straps} {
      error "no $net strap at x = [microns $x] um"
    }
    for {set y [expr {$pitch / 4}]} {$y < [$die yMax]} {incr y $pitch} {
      puts $channel [format "%.3f, %.3f, 1.6, %.2f" [microns $x] [microns $y] $volts]
    }
  }
  close $channel

  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltage_file [report_file ir_$net.csv]
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file

  # Worst drop over every pin of the net
  set channel [open $voltage_file]
  gets $channel
  set worst 0.0
  set where ""
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lindex $fields 0]
    }
  }
  close $channel
  set pct [expr {100.0 * $worst / $supply_volts}]
  puts [format "%s worst drop %.1f mV (%.2f%%) at %s" $net [expr {1e3 * $worst}] $pct $where]
  set worst_pct [expr {max($worst_pct, $pct)}]
}

if {$worst_pct > $ir_drop_pct} {
  error [format "static drop %.2f%% is over the top's share of %.1f%%" $worst_pct $ir_drop_pct]
}
