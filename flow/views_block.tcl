# Block timing at one corner, as final timing reads it
# The caller names the mode (block_mode) and whether the inputs keep the constraints' driving cell (block_drivers).

set corner $::env(VIEW_CORNER)
lassign [corner_views $corner] corner_libs corner_tag

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

read_corner_libraries $corner_libs $corner_tag

read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
if {!$block_drivers} {
  set ::block_views 1
}
read_sdc $::env(VIEW_CONSTRAINTS)/$block_mode.sdc

# Clock pins, the ports that the clocks are defined on
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
