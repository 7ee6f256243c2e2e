# B0 readiness in one mode, or the ECO's first round on trial

set check_mode $::env(CHECK_MODE)
source checks/session.tcl

set b0_max_transition 110.0
set b0_hold_uncertainty 10.0
set name [expr {$check_mode eq "flow" ? "b0_trial" : "b0_$check_mode"}]

if {!$routed} {
  verdict $name 0 "$check_db is not routed"
}
set_max_transition $b0_max_transition [current_design]
set_clock_uncertainty -hold $b0_hold_uncertainty [all_clocks]

set out [open $check_dir/$name.txt w]
puts $out "# B0 readiness in mode $check_mode, written by checks/b0_readiness.tcl"
puts $out "database $check_db"

# Sign-off's timer carries a slew through a pin held constant, and this session's timer does not, so a tree held by
# case analysis shows no slew here (the test_mode tree, which sign-off read at 110.2 ps on run 18's B0). Slew is read
# and repaired with the test controls free, as the ECO does, and hold and setup keep the values of the mode.
proc with_test_controls_free {ports script} {
  set held {}
  foreach port $ports {
    set value [sta::pin_case_logic_value [sta::get_port_pin_error $port [get_ports $port]]]
    if {$value ne "X"} {
      dict set held $port $value
      unset_case_analysis [get_ports $port]
    }
  }
  uplevel 1 $script
  dict for {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
  return [dict keys $held]
}

# ECO trial
if {$check_mode eq "flow"} {
  # The trial takes the ECO's margins from its script, so that the estimate follows a change there
  set eco_script eco/b0.tcl
  set file [open $eco_script]
  set eco_text [read $file]
  close $file
  foreach setting {eco_hold_margin_ps eco_slew_margin_pct} {
    if {![regexp -line "^set $setting (\[0-9.\]+)\$" $eco_text -> $setting]} {
      verdict $name 0 "$eco_script sets no $setting"
    }
  }

  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # as the ECO reads the database before it repairs
  set hold_worst [sta::worst_slack -min]
  set hold_under_margin [llength [find_timing_paths -path_delay min -scenes fast -slack_max $eco_hold_margin_ps \
    -group_path_count 1000000 -endpoint_path_count 1]]
  set freed [with_test_controls_free {test_mode} {
    set slew_misses [sta::max_slew_violation_count]
  }]
  if {$freed ne "test_mode"} {
    verdict $name 0 "test_mode is not held by case analysis in the flow's constraints"
  }

  # The ECO's first round, on the extracted wires and never written back. Fill leaves first, as in the ECO, so
  # that the repairs see the same free sites.
  remove_fillers
  global_route -start_incremental
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  with_test_controls_free {test_mode} {
    repair_design -slew_margin $eco_slew_margin_pct
  }
  repair_timing -hold -hold_margin $eco_hold_margin_ps
  with_test_controls_free {test_mode} {
    repair_design -slew_margin $eco_slew_margin_pct
  }
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
  }

  # cells added, resized and removed
  set added 0
  set resized 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    dict set present $inst_name 1
    if {![dict exists $masters $inst_name]} {
      incr added
    } elseif {[dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed 0
  foreach inst_name [dict keys $masters] {
    if {![dict exists $present $inst_name]} {
      incr removed
    }
  }

  foreach {key value} [list added $added resized $resized removed $removed] {
    puts $out "$key $value"
  }
  close $out
  figure b0_trial_hold_worst_slack_ps [format %.2f $hold_worst]
  figure b0_trial_hold_endpoints_under_margin $hold_under_margin
  figure b0_trial_slew_pins_over_limit $slew_misses
  figure b0_trial_cells_added $added
  figure b0_trial_cells_resized $resized
  figure b0_trial_cells_removed $removed
  verdict $name 1 "the ECO's first round (hold to $eco_hold_margin_ps ps, slew to $eco_slew_margin_pct% under the limit)\
    would add $added cells, resize $resized and remove $removed"
}

# Hold at FF with B0's uncertainty, one path for each endpoint
set endpoint_slack [dict create]
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  if {$slack < 0 && (![dict exists $endpoint_slack $endpoint] || $slack < [dict get $endpoint_slack $endpoint])} {
    dict set endpoint_slack $endpoint $slack
  }
}

set worst_hold ""
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$worst_hold eq "" || $slack < $worst_hold} {
    set worst_hold $slack
  }
}
if {$worst_hold eq ""} {
  verdict $name 0 "no hold path at FF"
}

# Transition at SS against B0's limit, the worst pin of each net
set freed [with_test_controls_free {scan_en test_mode} {
  with_output_to_variable slew_report {report_check_types -max_slew -violators -scenes slow -digits 2}
}]
if {"test_mode" ni $freed} {
  verdict $name 0 "test_mode is not held by case analysis in mode $check_mode"
}
set net_slew [dict create]
set net_pin [dict create]
set clock_nets [dict create]
foreach line [split $slew_report \n] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$|^\[(INFO|WARNING) } $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin_name limit slew slack]} {
    verdict $name 0 "unreadable line in the slew report: $line"
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    verdict $name 0 "the slew report names $pin_name, which is no pin or port"
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $net_slew $net] || $slew > [dict get $net_slew $net]} {
    dict set net_slew $net $slew
    dict set net_pin $net $pin_name
  }
  if {[llength [get_property $pin clocks]] > 0} {
    dict set clock_nets $net 1
  }
}

dict for {net slew} $net_slew {
  puts $out [list net $net $slew [dict exists $clock_nets $net] [dict get $net_pin $net]]
}
dict for {endpoint slack} $endpoint_slack {
  puts $out [list endpoint $endpoint $slack]
}
close $out

figure ${name}_slew_nets [dict size $net_slew]
figure ${name}_slew_clock_nets [dict size $clock_nets]
figure ${name}_hold_endpoints [dict size $endpoint_slack]
figure ${name}_hold_worst_slack_ps [format %.2f $worst_hold]
verdict $name 1 "[dict size $net_slew] nets over [format %.0f $b0_max_transition] ps at SS with [join $freed " and "] free,\
  [dict size $endpoint_slack] hold endpoints under 0 at FF with [format %.0f $b0_hold_uncertainty] ps of uncertainty"
