#!/usr/bin/env tclsh
# Cells by threshold voltage in saved databases (DEF) and netlists
#
# Usage: vt_report.tcl [-limit SHARE] [-rvt_floor SHARE] [-macros NAMES]
#                      [-figures PREFIX] [-show NAMES] [-heading LINE] FILE..
# Taps, end caps, fillers and decaps are counted apart and left out of the
# shares, as are the instances of the masters that -macros names. -limit
# (SLVT at most, 0.32 unless given) and -rvt_floor (RVT at least) hold for
# the files named after them. -figures names the figure files of the
# recovery's timing (PREFIX.SS.figures and so on) for the next file, whose
# figures then follow in a second table. -show keeps that table to the
# figures named, which every file must then have. Each -heading adds a line
# above the report. The exit status is 1 if a file breaks a limit, and 2 if
# a file or a figure that -show names cannot be read.

set limit 0.32
set rvt_floor 0.0
set macros {}
set figures ""
set shown {}
set headings {}
set rows {}
for {set i 0} {$i < $argc} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -limit {
      set limit [lindex $argv [incr i]]
    }
    -rvt_floor {
      set rvt_floor [lindex $argv [incr i]]
    }
    -macros {
      set macros [lindex $argv [incr i]]
    }
    -figures {
      set figures [lindex $argv [incr i]]
    }
    -show {
      set shown [lindex $argv [incr i]]
    }
    -heading {
      lappend headings [lindex $argv [incr i]]
    }
    default {
      lappend rows [list $word $limit $rvt_floor $figures]
      set figures ""
    }
  }
}
if {![llength $rows]} {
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

# Figure files of one prefix, in the order of the corners
proc read_figures {prefix} {
  set figures [dict create]
  set paths [glob -nocomplain $prefix.*.figures]
  if {![llength $paths]} {
    puts stderr "vt_report: no figures at $prefix.*.figures"
    exit 2
  }
  foreach corner {SS TT FF} {
    foreach path [lsearch -all -inline $paths *.$corner.figures] {
      set channel [open $path]
      foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
          dict set figures {*}$line
        }
      }
      close $channel
    }
  }
  return $figures
}

set failed 0
set labels {}
set all_figures [dict create]
set sources [dict create]
if {[llength $headings]} {
  puts [join $headings \n]
  puts ""
}
puts [format "%-20s %7s %7s %7s %7s %8s %6s %6s %6s %6s" \
  database cells RVT LVT SLVT physical macros RVT% LVT% SLVT%]
foreach row $rows {
  lassign $row path limit rvt_floor prefix
  if {![file exists $path]} {
    puts stderr "vt_report: $path is missing"
    exit 2
  }
  if {[file extension $path] eq ".def"} {
    set masters [masters_of_def $path]
  } else {
    set masters [masters_of_netlist $path]
  }
  set counts [dict create RVT 0 LVT 0 SLVT 0 physical 0 macros 0 other 0]
  foreach master $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
      dict incr counts [dict get {R RVT L LVT SL SLVT} $tag]
    } elseif {$master in $macros} {
      dict incr counts macros
    } else {
      dict incr counts other
    }
  }
  set logic [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
  if {$logic == 0 || [dict get $counts other]} {
    puts stderr "vt_report: $path has [dict get $counts other] cells of no known flavour and $logic that are"
    exit 2
  }
  set label [expr {$prefix eq "" ? [file tail $path] : [file tail $prefix]}]
  lappend labels $label
  set shares [lmap vt {RVT LVT SLVT} {expr {100.0 * [dict get $counts $vt] / $logic}}]
  puts [format "%-20s %7d %7d %7d %7d %8d %6d %6.1f %6.1f %6.1f" $label $logic \
    [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] \
    [dict get $counts physical] [dict get $counts macros] {*}$shares]
  if {[lindex $shares 2] > 100.0 * $limit} {
    puts stderr [format "vt_report: SLVT is %.1f%% of the cells in %s, over %.0f%%" \
      [lindex $shares 2] $path [expr {100.0 * $limit}]]
    set failed 1
  }
  if {[lindex $shares 0] < 100.0 * $rvt_floor} {
    puts stderr [format "vt_report: RVT is %.1f%% of the cells in %s, under %.0f%%" \
      [lindex $shares 0] $path [expr {100.0 * $rvt_floor}]]
    set failed 1
  }
  if {$prefix ne ""} {
    dict set all_figures $label [read_figures $prefix]
  }
  dict set sources $label [expr {$prefix eq "" ? "no -figures for $path" : "$prefix.*.figures"}]
}

# Figures by name, a column for each database that has them
set names {}
set columns [dict keys $all_figures]
dict for {label figures} $all_figures {
  foreach name [dict keys $figures] {
    if {$name ni $names} {
      lappend names $name
    }
  }
}

# A figure that -show names is never left blank, since a missing figure
# file would otherwise pass as a dash
if {[llength $shown]} {
  set names $shown
  set columns $labels
  foreach label $columns {
    foreach name $names {
      if {![dict exists $all_figures $label $name]
          || ![string is double -strict [dict get $all_figures $label $name]]} {
        puts stderr "vt_report: no $name for $label ([dict get $sources $label])"
        exit 2
      }
    }
  }
}

if {[llength $names]} {
  puts ""
  puts [format "%-22s[string repeat { %14s} [llength $columns]]" figure {*}$columns]
  foreach name $names {
    set values [lmap label $columns {
      expr {[dict exists $all_figures $label $name] ? [dict get $all_figures $label $name] : "-"}
    }]
    puts [format "%-22s[string repeat { %14s} [llength $columns]]" $name {*}$values]
  }
}
exit $failed
