# Views of the staging SRAM and the hardened tile, and loading with them

proc read_macro_lefs {} {
  read_lef $::env(PLATFORM_DIR)/lef/$::sram_master.lef
  read_lef $::env(TILE_VIEWS)/$::tile_master.lef
}

# The SRAM has a typical view only, which serves every corner
proc read_macro_libs {corner} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$::sram_master.lib
  read_liberty $::env(TILE_VIEWS)/${::tile_master}_[string tolower $corner].lib
}

# The tile ties its scan outputs low until its own chains are stitched, and
# its view then gives them no arc. They are held at 0 here, so that the top's
# scan_out ports behind them don't read as unconstrained. Once the view
# times them, nothing is held.
proc hold_unstitched_scan_outputs {} {
  foreach pin [get_pins -hierarchical */scan_out*] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] ne $::tile_master} {
      continue
    }
    if {![llength [get_timing_edges -to $pin]]} {
      set_case_analysis 0 $pin
      puts "held at 0 until the tile's chains are stitched: [get_full_name $pin]"
    }
  }
}

proc load_top_netlist {netlist corner vts} {
  read_physical_views
  read_macro_lefs
  read_timing_views $corner $vts
  read_macro_libs $corner
  read_verilog $netlist
  link_design $::design
  read_constraints
  hold_unstitched_scan_outputs
}

proc load_top_stage {name corner vts} {
  read_physical_views
  read_macro_lefs
  read_timing_views $corner $vts
  read_macro_libs $corner
  read_db $::results/$name.odb
  read_constraints
  hold_unstitched_scan_outputs
}

# Instances of a master, ordered by the index of their generate block
proc indexed_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp {\[(\d+)\]} [plain_name $inst] -> index]} {
      error "[$inst getName] has no index"
    }
    lappend found [list $index $inst]
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Instance name without the escapes that the netlist gives its brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
