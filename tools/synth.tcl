# Synthesis of one level at the slow corner
#
# Environment: DESIGN, SOURCES (files in order), SDC_FUNC, RESULTS, LEVEL_DIR,
# THREADS and PLATFORM_DIR, as the level's make file sets them.

source flow/common/libraries.tcl
source $::env(LEVEL_DIR)/settings.tcl

set design $::env(DESIGN)
set results $::env(RESULTS)

set_thread_count $::env(THREADS)

# Logic in LVT and RVT only; SLVT is left to timing repair in layout
foreach lib [liberty_files SS {LVT RVT}] {
  read_liberty $lib
}
read_lef -tech [tech_lef]
read_lef -library {*}[cell_lefs {LVT RVT}]
flow_source [wire_rc_file]

set_dont_use [concat $dont_use $synth_dont_use]

# Registers as written
#
# The same polarity and the kept registers let the equivalence check and
# the sign-off's RTL check pair every flip-flop with its register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $design {*}$::env(SOURCES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $results/synth_stages

report_results > $results/reports/synth_results.rpt
report_cell_usage > $results/reports/synth_cells.rpt
report_estimate > $results/reports/synth_estimate.rpt
write_netlist $results/1_synth.v
