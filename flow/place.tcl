# Stage 2: global placement, scan chains, repair, detailed placement and reports

source flow/settings.tcl
source flow/helpers.tcl
source flow/scan.tcl
set_thread_count $thread_count

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $build_dir/1_floorplan.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# First placement, for the scan order
global_placement -timing_driven -density $place_density
lassign [stitch_scan_chains $block $scan_chain_count $build_dir/scan_order.txt] scan_flops lockup_latches
puts "Scan: $scan_flops flops in $scan_chain_count chains, $lockup_latches lockup latches"
global_connect

# The constraints give each scan port the clock of its chain, so they are read again once the chains exist
read_sdc $sdc_file

# Placement with the chains, then repair of slew, load and setup at the slow corner
puts "Regions: [adopt_cells_in_regions $block] new cells join the region they stand in"
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps

# Repairs move cells along late paths without regard to regions, and legalization then
# takes region members back into their regions, so slew and setup are repaired once more
# on the legal placement
puts "Regions: [adopt_cells_in_regions $block] repair cells join the region they stand in"
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
puts "Regions: [adopt_cells_in_regions $block] repair cells join the region they stand in"
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v

source flow/place_reports.tcl
