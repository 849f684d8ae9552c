# Top level leakage recovery, one step a session (see flow/scripts/vt_recovery.tcl)

source flow/common/setup.tcl
source $level_dir/recovery_settings.tcl
if {[info exists ::env(RECOVERY_GRADE_SETTINGS)] && $::env(RECOVERY_GRADE_SETTINGS) ne ""} {
  source $::env(RECOVERY_GRADE_SETTINGS)
}
source flow/scripts/vt_recovery.tcl

recovery_step [recovery_env STEP]
