# Leakage at TT of a level's own standard cells, from its saved database
#
# Environment: LEAKAGE_DB, LEAKAGE_LIBS (macro Liberty files at TT),
# LEAKAGE_OUT, PLATFORM_DIR, THREADS

source flow/common/libraries.tcl

set_thread_count $::env(THREADS)
foreach lib [concat [liberty_files TT {LVT RVT SLVT}] $::env(LEAKAGE_LIBS)] {
  read_liberty $lib
}
read_db $::env(LEAKAGE_DB)

# The tap, fill and decap cells have no Liberty view and count nothing
with_output_to_variable text {report_power -digits 9 -format json}
set total [regexp -inline {"Total":\s*\{[^\}]*"leakage":\s*([-+.0-9eE]+)} $text]
set macro [regexp -inline {"Macro":\s*\{[^\}]*"leakage":\s*([-+.0-9eE]+)} $text]
if {![llength $total] || ![llength $macro]} {
  puts "FAIL no leakage in the power report of $::env(LEAKAGE_DB)"
  exit 1
}

set channel [open $::env(LEAKAGE_OUT) w]
puts $channel [format "own_uw %.4f" [expr {([lindex $total 1] - [lindex $macro 1]) * 1e6}]]
puts $channel [format "macros_uw %.4f" [expr {[lindex $macro 1] * 1e6}]]
close $channel
