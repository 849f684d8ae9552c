# Macro instances and units of the top level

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
