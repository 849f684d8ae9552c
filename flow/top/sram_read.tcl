# Longest SRAM reads of the routed top, on its extracted wires
#
# From the pin face of each outermost SRAM to the lane words of the tile
# farthest from it, at SS with the clock tree propagated.

source flow/common/setup.tcl
source $level_dir/macros.tcl
source $level_dir/clock.tcl

load_stage 6_final SS $all_vts
read_top_constraints_after_tree
read_spef $results/6_final.spef

set srams [indexed_instances $sram_master]
set tiles [indexed_instances $tile_master]
set path [report_file 6_final.sram_read.rpt]
close [open $path w]
foreach sram [list [lindex $srams 0] [lindex $srams end]] {
  set box [$sram getBBox]
  set face_x [expr {[$sram getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  set farthest ""
  set reach 0
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      if {![string match lane_word* [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set length [expr {abs([$pin xCenter] - $face_x) + abs([$pin yCenter] - [$box yCenter])}]
      if {$length > $reach} {
        set farthest $tile
        set reach $length
      }
    }
  }
  set channel [open $path a]
  puts $channel [format "%s to %s: %.0f um from the pin face to the farthest lane_word pin" \
    [plain_name $sram] [plain_name $farthest] [microns $reach]]
  close $channel
  report_checks -path_delay max -from [get_pins "[$sram getName]/rdata_out*"] \
    -to [get_pins "[$farthest getName]/lane_word*"] -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1 >> $path
}
