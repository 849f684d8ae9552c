# ASAP7 views by corner and threshold voltage
#
# Only procedures that return file names live here, so that synthesis and
# the checks can source this file without a layout tool.

set liberty_groups {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}

proc vt_tag {vt} {
  return [dict get {RVT R LVT L SLVT SL} $vt]
}

proc liberty_files {corner vts} {
  set files {}
  foreach vt $vts {
    foreach {group date} $::liberty_groups {
      set base $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
      if {[file exists $base.gz]} {
        lappend files $base.gz
      } elseif {[file exists $base]} {
        lappend files $base
      } else {
        error "no $corner Liberty of $group cells in $vt"
      }
    }
  }
  return $files
}

proc tech_lef {} {
  return $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
}

proc cell_lefs {vts} {
  set files {}
  foreach vt $vts {
    lappend files $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

proc wire_rc_file {} {
  return $::env(PLATFORM_DIR)/setRC.tcl
}

# Views of the level's macros, from the paths in its settings. A path may
# name environment variables ($TILE_VIEWS) and the corner ($corner, in
# lower case).
proc macro_files {kind {corner SS}} {
  set files {}
  dict for {master views} $::macro_views {
    set path [string map [list {$corner} [string tolower $corner]] [dict get $views $kind]]
    foreach name [regexp -all -inline {\$[A-Z_]+} $path] {
      set path [string map [list $name $::env([string range $name 1 end])] $path]
    }
    if {![file exists $path]} {
      error "no $kind view of $master: $path"
    }
    lappend files $path
  }
  return $files
}

proc cell_gds {vts} {
  set files {}
  foreach vt $vts {
    lappend files $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
  }
  return $files
}

proc extraction_rules {} {
  return $::env(PLATFORM_DIR)/rcx_patterns.rules
}
