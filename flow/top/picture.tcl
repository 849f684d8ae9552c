# Layout picture of the top level: PICTURE_DEF in, PICTURE_PNG out

source flow/common/libraries.tcl
source flow/top/settings.tcl

read_lef [tech_lef]
foreach lef [cell_lefs $all_vts] {
  read_lef $lef
}
foreach lef [macro_files lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps over the whole die would hide the cells
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
