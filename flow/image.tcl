# Picture of a stage's layout from its DEF (LAYOUT_DEF) into LAYOUT_IMAGE, without the power grid

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
# LAYOUT_IMAGE_WIDTH gives a picture of that many pixels across, as for the README
if {[info exists ::env(LAYOUT_IMAGE_WIDTH)]} {
  set scale [list -width $::env(LAYOUT_IMAGE_WIDTH)]
} else {
  set scale [list -resolution 0.1]
}
save_image {*}$scale -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
