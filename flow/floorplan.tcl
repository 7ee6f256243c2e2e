# Stage 1: floorplan

source flow/settings.tcl
source flow/helpers.tcl
source flow/scan.tcl
set_thread_count $thread_count

# Views, netlist and constraints
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design_top
read_sdc $sdc_file
set_dont_use $dont_use_cells

# Site
set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

source flow/outline.tcl
source flow/macros.tcl
source flow/rows.tcl
source flow/pins.tcl

# Scan flops, before the grid connects their supplies
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped [swap_scan_flops $block $scan_enable_net]
puts "Scan swap: $swapped flops now have a scan twin"
puts "Scan: [connect_gate_test_enables $block $scan_enable_net] clock gates take their test enable from scan_en"

source flow/pdn.tcl
source flow/regions.tcl

# Starting utilization on the scan netlist
set scan_netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_tap $master]} {
    set scan_netlist_area [expr {$scan_netlist_area + [master_area $master]}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area - $keepout_size ** 2}]
puts [format "Scan netlist: %.1f um2 of cells, %.1f%% of the free core (%.1f um2)" \
  $scan_netlist_area [expr {100.0 * $scan_netlist_area / $free_area}] $free_area]

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
