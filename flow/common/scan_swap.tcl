# Scan flip-flops in place of the plain ones, at either level
#
# Each DFFHQN becomes the SDFH of the same drive and flavour, with SE on
# scan_en. Until the chains are stitched by location after global
# placement, SI reads the flip-flop's own QN, which adds no cells and keeps
# the pin driven. A flip-flop keeps its placement region.

source flow/common/setup.tcl

load_stage 2_floorplan SS $logic_vts

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set plain_name [[$inst getMaster] getName]
  set scan_master ""
  foreach {plain scan} $scan_swap {
    if {[string first $plain $plain_name] == 0} {
      set scan_master [$db findMaster [string map [list $plain $scan] $plain_name]]
    }
  }
  if {$scan_master eq ""} {
    continue
  }

  set name [$inst getName]
  set region [$inst getRegion]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  incr swapped
}
puts "swapped $swapped flip-flops to scan flip-flops"

global_connect

save_stage 2_scan
report_stage 2_scan
