# The top's pin placement on a small floorplan whose tile has two texel
# pins on neighbouring tracks
source flow/common/libraries.tcl
source flow/top/settings.tcl
source flow/top/macros.tcl

read_lef [tech_lef]
read_lef tests/cases/flow_checks/top_pins.lef
read_def tests/cases/flow_checks/top_pins.def
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set srams [indexed_instances $sram_master]
set half [expr {[llength $srams] / 2}]
# The floorplan sets the channel between SRAMs; here it is the setting's
set sram_gap [dbu $sram_channel]
source flow/top/pins.tcl
