# Loading and saving the design between stages

# Physical views of every flavour, so that any saved database links, and
# the level's macros
proc read_physical_views {} {
  read_lef [tech_lef]
  foreach lef [cell_lefs $::all_vts] {
    read_lef $lef
  }
  foreach lef [macro_files lef] {
    read_lef $lef
  }
}

# One corner as the only one, or several side by side, the first of which
# reports show unless told otherwise
proc read_timing_views {corners vts} {
  if {[llength $corners] == 1} {
    foreach lib [concat [liberty_files $corners $vts] [macro_files lib $corners]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [liberty_files $corner $vts] [macro_files lib $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# What read_sdc prints is kept for check_constraints
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::sdc_func
  }
  tee -variable ::sdc_messages [list read_sdc $sdc]
  source [wire_rc_file]
  set_dont_use [get_lib_cells $::dont_use]
  hold_unstitched_scan_outputs
}

# A hardened block ties its scan outputs low until its own chains are
# stitched, and its view then gives them no arc. They are held at 0, so
# that the ports behind them don't read as unconstrained. Once the view
# times them, nothing is held.
proc hold_unstitched_scan_outputs {} {
  if {![dict size $::macro_views]} {
    return
  }
  foreach pin [get_pins -quiet -hierarchical */scan_out*] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] ni [dict keys $::macro_views]} {
      continue
    }
    if {![llength [get_timing_edges -to $pin]]} {
      set_case_analysis 0 $pin
      puts "held at 0 until the block's chains are stitched: [get_full_name $pin]"
    }
  }
}

# Constraints once the clock tree stands: port budgets then count from the
# tree's mean arrival at every corner loaded
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_constraints
  set_propagated_clock [all_clocks]
}

# Ports that the repairs see free of the SDC's case analysis, so that paths
# of another mode get their repair too
proc free_case_ports {ports} {
  foreach port $ports {
    unset_case_analysis [get_ports $port]
  }
}

# Synthesized netlist into a fresh session
proc load_netlist {netlist corner vts} {
  read_physical_views
  read_timing_views $corner $vts
  read_verilog $netlist
  link_design $::design
  read_constraints
}

# Saved stage into a fresh session
proc load_stage {name corners vts} {
  read_physical_views
  read_timing_views $corners $vts
  read_db $::results/$name.odb
  read_constraints
  run_hook estimate_rules
  run_hook repair_settings
}

# Each stage leaves a database and a DEF, since the sign-off tools and
# OpenROAD read DEF and not the layout tool's database.
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}
