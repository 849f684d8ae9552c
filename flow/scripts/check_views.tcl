# Hand-off views: every file there and not empty, every Liberty read back,
# every Vt report complete and within its limits

set faults {}
set failed_files {}

proc add_fault {path message} {
  lappend ::faults "$path $message"
  if {$path ni $::failed_files} {
    lappend ::failed_files $path
  }
}

# Cell rows by database and the leakage at TT by column, from a report of
# vt_report.tcl
proc read_vt_report {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set rows [dict create]
  set leakage [dict create]
  set table ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      set table ""
    } elseif {[lindex $words 0] eq "database"} {
      set table cells
    } elseif {[lindex $words 0] eq "figure"} {
      set table figures
      set columns [lrange $words 1 end]
    } elseif {$table eq "cells"} {
      dict lappend rows [lindex $words 0] [lrange $words 1 end]
    } elseif {$table eq "figures" && [lindex $words 0] eq "leakage_TT_uw"} {
      foreach column $columns value [lrange $words 1 end] {
        dict set leakage $column $value
      }
    }
  }
  return [list $rows $leakage]
}

proc check_vt_report {path} {
  foreach name {VIEW_VT_DATABASES VIEW_VT_RECOVERED VIEW_SLVT_MAX VIEW_RVT_MIN} {
    if {![info exists ::env($name)]} {
      add_fault $path "cannot be checked without $name"
      return
    }
  }
  set slvt_max [expr {100.0 * $::env(VIEW_SLVT_MAX)}]
  set rvt_min [expr {100.0 * $::env(VIEW_RVT_MIN)}]
  lassign [read_vt_report $path] rows leakage

  foreach database $::env(VIEW_VT_DATABASES) {
    if {![dict exists $rows $database]} {
      add_fault $path "has no row for $database"
      continue
    }
    if {[llength [dict get $rows $database]] != 1} {
      add_fault $path "has [llength [dict get $rows $database]] rows for $database"
      continue
    }
    set fields [lindex [dict get $rows $database] 0]
    set counts [lrange $fields 0 5]
    set shares [lrange $fields 6 end]
    if {[llength $fields] != 9 || [llength [lsearch -all -not -regexp $counts {^[0-9]+$}]]
        || [llength [lsearch -all -not -regexp $shares {^[0-9]+(\.[0-9]+)?$}]]} {
      add_fault $path "has a row for $database that does not read: $fields"
      continue
    }
    lassign $counts cells rvt lvt slvt
    if {$cells == 0 || $rvt + $lvt + $slvt != $cells} {
      add_fault $path "counts $cells cells in $database, but its classes add up to [expr {$rvt + $lvt + $slvt}]"
      continue
    }

    # Each share as printed, to one decimal, against the counts
    foreach vt {RVT LVT SLVT} count [list $rvt $lvt $slvt] printed $shares {
      set share [expr {100.0 * $count / $cells}]
      if {abs($printed - $share) > 0.051} {
        add_fault $path [format "gives %s %s%% in %s, where its counts give %.1f%%" $vt $printed $database $share]
      }
    }
    if {100.0 * $slvt > $slvt_max * $cells} {
      add_fault $path [format "gives SLVT %.1f%% in %s, over %.0f%%" [expr {100.0 * $slvt / $cells}] $database $slvt_max]
    }
    if {$database eq $::env(VIEW_VT_RECOVERED) && 100.0 * $rvt < $rvt_min * $cells} {
      add_fault $path [format "gives RVT %.1f%% in %s, under %.0f%%" [expr {100.0 * $rvt / $cells}] $database $rvt_min]
    }

    if {![dict exists $leakage $database] || ![string is double -strict [dict get $leakage $database]]
        || [dict get $leakage $database] <= 0} {
      add_fault $path "has no leakage at TT for $database"
    }
  }
}

set checked 0
foreach path $::env(VIEW_FILES) {
  incr checked
  if {![file exists $path]} {
    add_fault $path "is missing"
    continue
  }
  if {[file size $path] == 0} {
    add_fault $path "is empty"
    continue
  }
  if {[string match *_vt.rpt $path]} {
    check_vt_report $path
    continue
  }
  if {[file extension $path] ne ".lib"} {
    continue
  }

  # An error message that read_liberty prints without stopping counts too
  set messages ""
  if {[catch {tee -variable messages [list read_liberty $path]} error]} {
    add_fault $path "does not read: [lindex [split $error \n] 0]"
    continue
  }
  set errors [lsearch -all -inline -regexp [split $messages \n] {ERROR|[Ee]rror:}]
  if {[llength $errors]} {
    add_fault $path "reads with errors: [lindex $errors 0]"
    continue
  }
  # LEVEL_CORNER.lib holds the library LEVEL_CORNER with the cell LEVEL
  set library [file rootname [file tail $path]]
  set cell [regsub {_[a-z]+$} $library ""]
  if {![llength [get_lib_cells -quiet $library/$cell]]} {
    add_fault $path "holds no cell $cell in library $library"
  }
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "FAIL views: [llength $failed_files] of $checked files"
  exit 1
}
puts "PASS views: $checked files, every Liberty read back and every Vt report within its limits"
