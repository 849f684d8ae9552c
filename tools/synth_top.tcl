# Synthesis of the top level at the slow corner
#
# As tools/synth.tcl, with the tile and the staging SRAM as black boxes that
# carry their Liberty views. Environment: DESIGN, SOURCES, SDC_FUNC, RESULTS,
# LEVEL_DIR, TILE_VIEWS, THREADS and PLATFORM_DIR.

source flow/common/libraries.tcl
source $::env(LEVEL_DIR)/settings.tcl

set design $::env(DESIGN)
set results $::env(RESULTS)

set_thread_count $::env(THREADS)

# Logic in LVT and RVT only, then the blocks: the first file read sets the time unit
foreach lib [liberty_files SS {LVT RVT}] {
  read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram_master.lib
read_liberty $::env(TILE_VIEWS)/${tile_master}_ss.lib

read_lef -tech [tech_lef]
read_lef -library {*}[cell_lefs {LVT RVT}]
read_lef -library $::env(PLATFORM_DIR)/lef/$sram_master.lef $::env(TILE_VIEWS)/$tile_master.lef
flow_source [wire_rc_file]

set_dont_use [concat $dont_use $synth_dont_use]

# Registers as written
#
# The same polarity and the kept registers let the equivalence check and
# the sign-off's RTL check pair every flip-flop with its register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $design -blackbox $tile_master {*}$::env(SOURCES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $results/synth_stages

report_results > $results/reports/synth_results.rpt
report_cell_usage > $results/reports/synth_cells.rpt
report_estimate > $results/reports/synth_estimate.rpt
write_netlist $results/1_synth.v
