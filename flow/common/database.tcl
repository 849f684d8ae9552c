# Loading and saving the design between stages

# Physical views of every flavour, so that any saved database links
proc read_physical_views {} {
  read_lef [tech_lef]
  foreach lef [cell_lefs $::all_vts] {
    read_lef $lef
  }
}

proc read_timing_views {corner vts} {
  foreach lib [liberty_files $corner $vts] {
    read_liberty $lib
  }
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::sdc_func
  }
  read_sdc $sdc
  source [wire_rc_file]
  set_dont_use [get_lib_cells $::dont_use]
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
proc load_stage {name corner vts} {
  read_physical_views
  read_timing_views $corner $vts
  read_db $::results/$name.odb
  read_constraints
}

# Each stage leaves a database and a DEF, since the sign-off tools and
# OpenROAD read DEF and not the layout tool's database.
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}
