# Session set-up shared by the tile and the top level
#
# A level's make file passes these in the environment:
#   DESIGN        top module of the level (tfu_tile, tfu)
#   RESULTS       the level's build folder, relative to the project root
#   LEVEL_DIR     the level's own scripts, holding settings.tcl
#   SDC_FUNC      functional constraints, read by every stage
#   TILE_VIEWS    the tile's abstract and timing views (top level only)
#   PLATFORM_DIR  the ASAP7 platform (set by the Makefile)
#   THREADS       threads for the layout tool (set by the Makefile)
#
# settings.tcl in LEVEL_DIR holds the level's numbers, grouped by stage, as
# plain "set" commands, so the checks in flow/scripts can read it too. Its
# macro_views name the views of the level's macros. A stage script sources
# this file and then calls load_netlist or load_stage, which read the cell
# and macro views, the design and the constraints.

set design $::env(DESIGN)
set results $::env(RESULTS)
set level_dir $::env(LEVEL_DIR)
set sdc_func $::env(SDC_FUNC)
set common_dir [file dirname [info script]]

source $common_dir/libraries.tcl
source $common_dir/database.tcl
source $common_dir/reports.tcl
source $common_dir/scan_stitch.tcl
source $level_dir/settings.tcl

# A speed grade's own numbers over the level's
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# A variant's change over the grade's, for the robustness layouts
if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
  source $::env(VARIANT_SETTINGS)
}

set_thread_count $::env(THREADS)
file mkdir $results/reports

# Tool hooks
#
# The tool include may name a file of procedures hook_NAME. run_hook calls
# one if it is there and returns 1, and returns 0 otherwise, so a stage can
# fall back on the plain command. Hooks without a plain fallback, such as
# hook_unmatched_constraints, are called by name, and a missing one fails
# the stage.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc run_hook {name args} {
  if {[llength [info procs ::hook_$name]]} {
    ::hook_$name {*}$args
    return 1
  }
  return 0
}
