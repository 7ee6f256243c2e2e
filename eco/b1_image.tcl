# Picture of B1's patch cells and spare gates over the layout

source flow/settings.tcl
source flow/helpers.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
if {![gui::enabled]} {
  error "the ECO picture draws through the GUI, so run it with -gui"
}

# Display: macros and the highlighted cells alone, since the other cells and the wires hide small ones
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Labels" visible true

# Highlight groups (4 red, 2 cyan)
set patch_group 4
set spare_group 2
set patch_count 0
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_b1_* $name]} {
    gui::highlight_inst $name $patch_group
    incr patch_count
  } elseif {[string match spare_* $name]} {
    gui::highlight_inst $name $spare_group
    incr spare_count
  }
}
if {$spare_count == 0} {
  error "$::env(LAYOUT_DEF) holds no spare_* cells"
}

# Legend under the die
set die [$block getDieArea]
set die_x2 [to_um [$die xMax]]
set die_y2 [to_um [$die yMax]]
set label_size 12
add_label -position [list [expr {$die_x2 / 2}] -6] -anchor "center" -size $label_size -color "#ff6060" \
  "$patch_count patch cells (eco_b1_*)"
add_label -position [list [expr {$die_x2 / 2}] -12] -anchor "center" -size $label_size -color "#40d0d0" \
  "$spare_count spare cells (spare_*)"
add_label -position [list [expr {$die_x2 / 2}] -18] -anchor "center" -size $label_size -color "#a0a0a0" \
  [format "%s: die %.2f x %.2f um" [file tail $::env(LAYOUT_DEF)] $die_x2 $die_y2]

save_image -area [list -10 -24 [expr {$die_x2 + 10}] [expr {$die_y2 + 6}]] -resolution 0.1 $::env(LAYOUT_IMAGE)
