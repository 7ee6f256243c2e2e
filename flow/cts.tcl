# Stage 3: clock trees

source flow/settings.tcl
source flow/helpers.tcl
source flow/scan.tcl
set_thread_count $thread_count

define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $build_dir/2_place.odb
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The regions go before the tree is built. As fences they kept the tree's buffers out of the
# lanes and far from their registers (236 ps of skew at SS against 29 ps without them).
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The macros' clock pins leave the net until the register tree stands, because the tree builder
# would give them a tree of their own, clocked well ahead of the registers.
set macro_clock_iterms [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend macro_clock_iterms $inst $iterm
      $iterm disconnect
    }
  }
}
puts "Clock: [dict size $macro_clock_iterms] macros off the clock net"

# Register tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -sink_clustering_max_diameter $clock_leaf_diameter
report_cts -out_file $build_dir/reports/3_cts_tree.rpt

# Shift steps between leaf nets are what need hold buffers, so the chains now follow the leaves.
lassign [reorder_scan_chains $block $scan_chain_count $build_dir/scan_order_cts.txt] kept_chains removed_buffers
puts "Scan: chains in leaf order, $kept_chains left as they were, $removed_buffers unloaded buffers removed"

# Macro clocks
source flow/macro_clocks.tcl
global_connect

# Port budgets follow the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file

# Repair, setup at SS and hold at FF
estimate_parasitics -placement
repair_slew $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def

# Reports
set report_dir $build_dir/reports
estimate_parasitics -placement
puts "Timing after the clock tree (setup at SS, hold at FF):"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 10 -format full -fields {slew cap fanout} > $report_dir/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full -fields {slew cap fanout} > $report_dir/3_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_cts_limits.rpt
source scripts/plan_paths.tcl
source scripts/clock_report.tcl
