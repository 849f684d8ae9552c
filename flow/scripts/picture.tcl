# Layout picture of a DEF: PICTURE_DEF in, PICTURE_PNG out

source [file dirname [info script]]/../common/libraries.tcl

read_lef [tech_lef]
foreach lef [cell_lefs {LVT RVT SLVT}] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M5 M6} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 900 $::env(PICTURE_PNG)
