# Tile views for the top level, one corner a session

source flow/common/setup.tcl

set corner $::env(CORNER)
load_stage 3_repair $corner $all_vts
estimate_parasitics -placement

file mkdir $results/views
write_timing_model -library_name ${design}_[string tolower $corner] \
  $results/views/${design}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef $results/views/$design.lef
}
