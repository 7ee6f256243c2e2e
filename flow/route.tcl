# Stage 4: routing

source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $thread_count

define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
global_route -congestion_report_file $report_dir/4_route_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
repair_slew $route_slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
repair_slew $route_slew_margin_pct
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/4_route_congestion.rpt
write_db $build_dir/4_global_route.odb

# Setup floor on the global routes
estimate_parasitics -global_routing
puts "Timing on the global routes (setup at SS, hold at FF):"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format full -fields {slew cap fanout} > $report_dir/4_global_route_setup.rpt
set setup_slack [sta::worst_slack -max]
if {$setup_slack < $route_setup_floor_ps} {
  error [format "setup slack %.1f ps on the global routes is below %.1f ps: not worth a detailed route" \
    $setup_slack $route_setup_floor_ps]
}

# The kit's LEF has no antenna rules and no diode, so this only confirms that nothing is found.
set antenna_nets [check_antennas -report_file $report_dir/4_route_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules, and the kit has no diode to repair them"
}

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/4_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_db $build_dir/4_route.odb
write_def $build_dir/4_route.def
