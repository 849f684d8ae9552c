# Synthesis of one level at the slow corner
#
# Environment: DESIGN, SOURCES (files in order), SDC_FUNC, RESULTS, THREADS
# and PLATFORM_DIR, as the level's make file sets them.

source flow/common/libraries.tcl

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

# Cells kept out of the netlist
#
# Flip-flops map to DFFHQN only, whose SDFH twins the floorplan stage swaps
# in. DFFHQx4 and the falling-edge and asynchronous flops have no scan twin.
# The thin xp cells crowd the pins of M1 and M2.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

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
