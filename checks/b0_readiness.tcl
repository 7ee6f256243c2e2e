# B0's limits on the routed database in one mode (CHECK_MODE), for the estimate in b0_estimate.tcl

set check_mode $::env(CHECK_MODE)
source checks/session.tcl

set b0_max_transition 110.0
set b0_hold_uncertainty 10.0

if {!$routed} {
  verdict b0_$check_mode 0 "$check_db is not routed"
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_physical_only $master]} {
    incr cells
  }
}

# Transition at SS against B0's limit
set_max_transition $b0_max_transition [current_design]
with_output_to_variable slew_report {report_check_types -max_slew -violators -scenes slow -digits 2}
set net_slew [dict create]
set clock_nets [dict create]
foreach line [split $slew_report \n] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$|^\[(INFO|WARNING) } $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
    verdict b0_$check_mode 0 "unreadable line in the slew report: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    verdict b0_$check_mode 0 "the slew report names $name, which is no pin or port"
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $net_slew $net] || $slew > [dict get $net_slew $net]} {
    dict set net_slew $net $slew
  }
  if {[llength [get_property $pin clocks]] > 0} {
    dict set clock_nets $net 1
  }
}

# Hold at FF with B0's uncertainty, one path for each endpoint
set_clock_uncertainty -hold $b0_hold_uncertainty [all_clocks]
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
  verdict b0_$check_mode 0 "no hold path at FF"
}

# Delay that one of the flow's hold buffers adds at FF, the median over a sample of them
set buffer_delays {}
foreach inst [$block getInsts] {
  if {[llength $buffer_delays] >= 200} {
    break
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set name [$inst getName]
    with_output_to_variable text {report_dcalc -from $name/A -to $name/Y -scene fast}
    if {[regexp {Delay = ([0-9.]+)} $text -> delay]} {
      lappend buffer_delays $delay
    }
  }
}
set buffer_delay [expr {[llength $buffer_delays] > 0 ? [lindex [lsort -real $buffer_delays] [expr {[llength $buffer_delays] / 2}]] : "none"}]

set out [open $check_dir/b0_$check_mode.txt w]
puts $out "# B0 readiness in mode $check_mode, written by checks/b0_readiness.tcl"
puts $out "database $check_db"
puts $out "cells $cells"
puts $out "hold_buffer_delay_ps $buffer_delay"
dict for {net slew} $net_slew {
  puts $out [list net $net $slew [dict exists $clock_nets $net]]
}
dict for {endpoint slack} $endpoint_slack {
  puts $out [list endpoint $endpoint $slack]
}
close $out

figure b0_${check_mode}_slew_nets [dict size $net_slew]
figure b0_${check_mode}_slew_clock_nets [dict size $clock_nets]
figure b0_${check_mode}_hold_endpoints [dict size $endpoint_slack]
figure b0_${check_mode}_hold_worst_slack_ps [format %.2f $worst_hold]
figure b0_${check_mode}_hold_buffer_delay_ps $buffer_delay
verdict b0_$check_mode 1 "[dict size $net_slew] nets over [format %.0f $b0_max_transition] ps at SS, [dict size $endpoint_slack] hold endpoints under 0 at FF with [format %.0f $b0_hold_uncertainty] ps of uncertainty"
