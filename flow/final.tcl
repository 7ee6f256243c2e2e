# Stage 5: final database and reports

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
read_db $build_dir/4_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Router markers left
set drc_file [open $report_dir/4_route_drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "Final checks: $drc_markers router markers left in 4_route_drc.rpt"

# The database goes out before extraction, which drops the router's patches.
write_db $build_dir/5_final.odb
write_def $build_dir/5_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/5_final.v

# Stream inputs
set out [open $build_dir/stream_inputs.txt w]
puts $out "# Stream inputs written by flow/final.tcl: kind, then path or pattern"
puts $out "tech $klayout_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $out "lef $lef"
}
foreach gds $cell_gds_files {
  puts $out "gds $gds"
}
puts $out "allow_empty $gds_allow_empty"
puts $out "top $design_top"
close $out

# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_final.spef
}
report_design_area
source scripts/plan_paths.tcl
source scripts/clock_report.tcl
