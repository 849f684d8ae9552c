#!/usr/bin/env tclsh
# Cells by threshold voltage in saved databases (DEF) and netlists
#
# Usage: vt_report.tcl [-limit SHARE] FILE..
# Taps, end caps, fillers and decaps are counted apart and left out of the
# shares. The exit status is 1 if SLVT is over the limit in any file.

set limit 0.32
set files {}
for {set i 0} {$i < $argc} {incr i} {
  set word [lindex $argv $i]
  if {$word eq "-limit"} {
    set limit [lindex $argv [incr i]]
  } else {
    lappend files $word
  }
}
if {![llength $files]} {
  puts stderr "vt_report: no file to read"
  exit 2
}

proc masters_of_def {path} {
  set channel [open $path]
  set masters {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    }
  }
  close $channel
  return $masters
}

proc masters_of_netlist {path} {
  set channel [open $path]
  set masters {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_[A-Z]+)\s} $line -> master]} {
      lappend masters $master
    }
  }
  close $channel
  return $masters
}

set failed 0
puts [format "%-28s %7s %7s %7s %7s %7s %6s %6s %6s" \
  file cells RVT LVT SLVT physical RVT% LVT% SLVT%]
foreach path $files {
  if {![file exists $path]} {
    puts stderr "vt_report: $path is missing"
    exit 2
  }
  if {[file extension $path] eq ".def"} {
    set masters [masters_of_def $path]
  } else {
    set masters [masters_of_netlist $path]
  }
  set counts [dict create RVT 0 LVT 0 SLVT 0 physical 0 other 0]
  foreach master $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
      dict incr counts [dict get {R RVT L LVT SL SLVT} $tag]
    } else {
      dict incr counts other
    }
  }
  set logic [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
  if {$logic == 0 || [dict get $counts other]} {
    puts stderr "vt_report: $path has [dict get $counts other] cells of no known flavour and $logic that are"
    exit 2
  }
  set shares [lmap vt {RVT LVT SLVT} {expr {100.0 * [dict get $counts $vt] / $logic}}]
  puts [format "%-28s %7d %7d %7d %7d %7d %6.1f %6.1f %6.1f" [file tail $path] $logic \
    [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] \
    [dict get $counts physical] {*}$shares]
  if {[lindex $shares 2] > 100.0 * $limit} {
    puts stderr [format "vt_report: SLVT is %.1f%% of the cells in %s, over %.0f%%" \
      [lindex $shares 2] $path [expr {100.0 * $limit}]]
    set failed 1
  }
}
exit $failed
