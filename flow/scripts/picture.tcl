# Layout picture of a DEF: PICTURE_DEF in, PICTURE_PNG out

source [file dirname [info script]]/../common/libraries.tcl

read_lef [tech_lef]
foreach lef [cell_lefs {LVT RVT SLVT}] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 900 $::env(PICTURE_PNG)
