# Static drop estimate at SS

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# No workload has run on this netlist, so the macros take the power given in the settings and the
# cells a uniform activity.
set macro_power 0.0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $context_macro {set power $context_macro_power} \
    $bank_macro {set power $bank_macro_power} \
    default {continue}
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_power [expr {$macro_power + $power}]
}
set_power_activity -global -activity $net_activity
report_power > $report_dir/2_place_power.rpt
puts [format "Drop estimate: macros %.1f mW, cells as in %s" [expr {1000 * $macro_power}] $report_dir/2_place_power.rpt]

# Feed points
set supply_volts [dict create VDD $slow_corner_supply VSS 0.0]
set bumps [open $build_dir/bumps.txt]
set sources [dict create VDD {} VSS {}]
while {[gets $bumps line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line net layer x y
  dict lappend sources $net [list $x $y]
}
close $bumps

# Drop on each net
foreach net {VDD VSS} {
  set source_file $report_dir/2_place_sources_$net.csv
  set out [open $source_file w]
  foreach point [dict get $sources $net] {
    puts $out [format "%.3f, %.3f, %.3f, %.3f" {*}$point $top_strap_width [dict get $supply_volts $net]]
  }
  close $out
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $report_dir/2_place_voltage_$net.csv \
    -error_file $report_dir/2_place_grid_$net.rpt
}
