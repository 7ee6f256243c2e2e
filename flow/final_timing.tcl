# Final timing as sign-off reads it

source flow/settings.tcl
set_thread_count $thread_count

# TIMING_STEP is extract or report
set step $::env(TIMING_STEP)
set timing_dir $::env(TIMING_DIR)
set spef_file $timing_dir/final.spef

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Extraction
# The technology LEF gives no resistance, so cuts and metals take it from the kit's RC script,
# metals at their own width.
if {$step eq "extract"} {
  read_def $::env(TIMING_DEF)
  set tech [ord::get_db_tech]
  set rc_file [open $rc_script]
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
      [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    } elseif {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer kohms]} {
      set metal [$tech findLayer $layer]
      $metal setResistance [expr {$kohms * 1000.0 * [$metal getWidth] / [$tech getDbUnitsPerMicron]}]
    }
  }
  close $rc_file
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  exit
}

# One mode at one corner
set corner $::env(FINAL_CORNER)
set mode $::env(FINAL_MODE)
# The sequential libraries come from TIMING_LIBERTY_DIR, whose clock gates pass the clock in shift mode.
foreach lib [expr {$corner eq "slow" ? $liberty_files : $fast_liberty_files}] {
  set copy $::env(TIMING_LIBERTY_DIR)/[file tail $lib]
  read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
read_def $::env(TIMING_DEF)
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_DIR)/$mode.sdc

set side [expr {$corner eq "slow" ? "max" : "min"}]
set label "$mode at [expr {$corner eq "slow" ? "SS" : "FF"}]"
puts [format "Final %s: worst %s slack %+.2f ps" $label [expr {$side eq "max" ? "setup" : "hold"}] \
  [expr {[sta::worst_slack_cmd $side] * 1e12}]]
report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 2 > $timing_dir/${mode}_$corner.rpt

# Endpoints within 100 ps
set out [open $timing_dir/${mode}_${corner}_endpoints.txt w]
foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 100] {
  puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $out

# Slew limits at SS
if {$corner eq "slow"} {
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -digits 2}
  set out [open $timing_dir/${mode}_limits.rpt w]
  puts $out $limits
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 2 >> $timing_dir/${mode}_limits.rpt
  if {![regexp {max slew\s+Pin\s+Limit\s+Slew\s+Slack\s+-+\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)} $limits -> pin limit slew]} {
    error "no worst slew in the limits report"
  }
  puts [format "Final %s: worst slew %.1f ps at %s, limit %.0f ps, %d pins over" $label $slew $pin $limit \
    [sta::max_slew_violation_count]]
}
