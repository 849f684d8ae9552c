# Hand-off views of a level at one corner, or one mode's constraints

source flow/common/setup.tcl

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set out $::env(VIEW_OUT)
set name [string tolower $corner]

load_stage $stage $corner $all_vts
read_spef $results/$stage.rcx.spef
read_constraints_after_tree

# A mode's constraints go out as timed here, with the port budgets' reference
# pin resolved, so that they read without the sign-off helper
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc -no_timestamp $out/${design}_$::env(VIEW_MODE).sdc
  exit
}

# One corner a session, since with several loaded every view takes the slow
# corner's clock to output. The constraints leave out the port drivers,
# which the model would otherwise count into every arc.
write_timing_model -library_name ${design}_$name $out/${design}_$name.lib

# The abstract takes the tile's cover of every layer used, with each pin's
# window listed for flow/scripts/abstract_pins.py to clear
if {[info exists ::env(VIEW_ABSTRACT)] && $corner eq "SS"} {
  source flow/scripts/pin_windows.tcl
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT).raw.lef
  write_pin_windows $::env(VIEW_ABSTRACT).pins.tsv $pin_window $pin_keepout_side $pin_keepout_end
}

# Paths into and out of the SRAMs
#
# The SRAM has a typical view alone, derated by 10% at every corner. Its
# paths stay inside the model, so their slack is written out for the
# README, with any port whose arc would start or end at an SRAM.
if {![info exists sram_master] || ![info exists ::env(VIEW_NOTES)]} {
  exit
}
set srams [get_cells -filter "ref_name == $sram_master" *]
set sram_pins [get_pins -of_objects $srams]
set lines [list "corner $corner" "srams [llength $srams]"]
foreach {label options} [list \
  setup_from [list -path_delay max -from $srams] \
  setup_to [list -path_delay max -to $sram_pins] \
  hold_from [list -path_delay min -from $srams] \
  hold_to [list -path_delay min -to $sram_pins]] {
  set path_end [lindex [find_timing_paths {*}$options -group_path_count 1] 0]
  if {$path_end eq ""} {
    lappend lines "$label none"
    continue
  }
  lappend lines [format "%s %.1f %s %s" $label [expr {[$path_end slack] * 1e12}] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}

set ports {}
foreach {from to} [list [all_inputs] $sram_pins $srams [all_outputs]] {
  foreach path_end [find_timing_paths -path_delay max -from $from -to $to \
                      -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [list [$path_end startpoint] [$path_end endpoint]] {
      if {[string first / [get_full_name $pin]] < 0} {
        lappend ports [get_full_name $pin]
      }
    }
  }
}
set ports [lsort -unique $ports]
lappend lines "ports [llength $ports] [join $ports]"

set channel [open $::env(VIEW_NOTES)_$name.txt w]
puts $channel [join $lines \n]
close $channel
