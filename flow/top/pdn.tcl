# Top level power grid, sourced by floorplan.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cells and die
#
# M7 to M9 run over the whole die, tiles included. M9 carries the block's
# supply pins, where the chip's grid lands.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  lassign $strap width pitch
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]
}
foreach {layer strap} [list M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  lassign $strap width pitch
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
    -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Tiles, joined at their M6 straps from M7
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $tile_master
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# SRAMs
#
# Each SRAM draws about 11 mA, several times the cells around it, so it gets
# its own dense M5 to M7 straps from its M4 pins up to the die's M8. The grid
# keeps to the SRAM's outline, so that the core's M5 straps still reach the
# rails of the rows beside it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo 0
foreach {layer strap} [list M5 $sram_strap_m5 M6 $sram_strap_m6 M7 $sram_strap_m7] {
  lassign $strap width pitch
  add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 2}]
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
