# Tile leakage recovery, one step a session (see flow/scripts/vt_recovery.tcl)

source flow/common/setup.tcl
source $level_dir/recovery_settings.tcl
if {[info exists ::env(RECOVERY_GRADE_SETTINGS)] && $::env(RECOVERY_GRADE_SETTINGS) ne ""} {
  source $::env(RECOVERY_GRADE_SETTINGS)
}
source flow/scripts/vt_recovery.tcl

# The recovered tile's timing views, one corner a session, as
# flow/tile/views.tcl writes the closed tile's. The abstract stays the
# closed one, since the swaps keep every pin and wire.
set step [recovery_env STEP]
if {$step eq "views"} {
  set corner [recovery_env CORNER]
  set folder [recovery_env VIEWS_OUT]
  load_stage 7_recovery $corner $all_vts
  read_spef $results/7_recovery.rcx.spef
  read_constraints_after_tree
  file mkdir $folder
  write_timing_model -library_name ${design}_[string tolower $corner] \
    $folder/${design}_[string tolower $corner].lib
} else {
  recovery_step $step
}
