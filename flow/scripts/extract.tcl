# Parasitics of a saved stage as sign-off extracts them
#
# OpenROAD's extraction from the DEF, with the platform's via resistances on
# the cut layers, gives STAGE.rcx.spef. The layout tool's own extraction
# (STAGE.spef) read the recovered top's SRAM address paths 11.7 ps faster
# than this one, and a path inside a tile 5.6 ps slower, so every timing
# that must agree with sign-off reads this file: the recovery stage, the
# timing views, flat timing and the model and boundary checks.

source flow/common/setup.tcl

set stage $::env(STAGE)

read_physical_views
read_def $results/$stage.def

# Cut resistances from the platform's RC script
set channel [open [wire_rc_file]]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $channel

extract_parasitics -ext_model_file [extraction_rules]
write_spef $results/$stage.rcx.spef.raw

# The date line takes a fixed text, so that extracting the same layout
# again writes the same file and the stages after it keep their stamps.
set in [open $results/$stage.rcx.spef.raw]
set out [open $results/$stage.rcx.spef.new w]
set dated 0
while {[gets $in line] >= 0} {
  if {[string match {\*DATE *} $line]} {
    puts $out {*DATE "not recorded"}
    set dated 1
    break
  }
  puts $out $line
}
if {!$dated} {
  error "$results/$stage.rcx.spef.raw has no date line in its header"
}
fcopy $in $out
close $in
close $out
file delete $results/$stage.rcx.spef.raw

# The DEF's digest beside the parasitics, so that a check that reads both
# a stage's netlist and these parasitics can tell by content that they are
# of one layout (flow/scripts/model_check.tcl)
set digest [lindex [exec sha256sum $results/$stage.def] 0]
set channel [open $results/$stage.rcx.spef.source.new w]
puts $channel "$digest  $results/$stage.def"
close $channel
file rename -force $results/$stage.rcx.spef.new $results/$stage.rcx.spef
file rename -force $results/$stage.rcx.spef.source.new $results/$stage.rcx.spef.source
