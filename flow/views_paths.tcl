# Corners and port paths, for the view scripts

# Liberty files and file tag of a corner
proc corner_views {corner} {
  switch $corner {
    slow {return [list $::liberty_files ss]}
    fast {return [list $::fast_liberty_files ff]}
  }
  error "unknown corner $corner"
}

# Reads a corner's libraries as final timing reads them: the sequential libraries from TIMING_LIBERTY_DIR, whose
# clock gates pass the clock in shift mode, in place of the kit's
proc read_corner_libraries {corner_libs corner_tag} {
  set copies 0
  foreach lib $corner_libs {
    set copy $::env(TIMING_LIBERTY_DIR)/[file tail $lib]
    if {[file exists $copy]} {
      set lib $copy
      incr copies
    }
    read_liberty $lib
  }
  if {$copies != 3} {
    error "$copies of the 3 sequential libraries at $corner_tag found in $::env(TIMING_LIBERTY_DIR)"
  }
}

# Slack, data arrival and path group of the worst path, times in the libraries' unit (ps), or nothing when there
# is no path. The report is built as one command string, because sta runs a captured command outside the caller's
# variables.
proc worst_port_path {option port_name delay_type} {
  set command "report_checks $option \[get_ports [list $port_name]\] -path_delay $delay_type -format full -digits 4"
  with_output_to_variable report $command
  if {![regexp {(-?[0-9.]+)\s+slack \(} $report -> slack]} {
    return {}
  }
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $report -> arrival]
      || ![regexp {Path Group: (\S+)} $report -> group]} {
    error "unread report of $port_name:\n$report"
  }
  return [list $slack $arrival $group]
}

# Port groups of the flat comparison, by interface budget: name, direction and ports
set interface_groups {
  stream_inputs input {rec_* ref_*}
  stream_outputs output {rec_* ref_*}
  coded_inputs input cod_*
  coded_outputs output cod_*
  ring_inputs input ring_in_*
  ring_outputs output ring_out_*
  scan_inputs input scan_in*
  scan_outputs output scan_out*
  resets input {rst_n ring_rst_n}
}

# Lines "port NAME max|min SLACK" for every data port, and "slack GROUP max|min SLACK" for every port group, the
# paths between registers and the whole block, in ps or "none" where no path is timed. A path group for each port
# gives every worst path from one search.
proc interface_slacks {} {
  set clock_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_pins [get_full_name $source]
    }
  }
  set data_ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_pins || $direction ni {input output}} {
      continue
    }
    dict set data_ports $name $direction
    group_path -name port_[dict size $data_ports] [expr {$direction eq "input" ? "-from" : "-to"}] $port
  }

  set worst {}
  foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    if {[dict exists $data_ports $start] && [dict get $data_ports $start] eq "input"} {
      set key $start
    } elseif {[dict exists $data_ports $end] && [dict get $data_ports $end] eq "output"} {
      set key $end
    } else {
      set key ""
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set delay_type [$path_end min_max]
    foreach name [list $key all] {
      if {![dict exists $worst $name $delay_type] || $slack < [dict get $worst $name $delay_type]} {
        dict set worst $name $delay_type $slack
      }
    }
  }

  set lines {}
  foreach delay_type {max min} {
    dict for {name direction} $data_ports {
      lappend lines [format "port\t%s\t%s\t%s" $name $delay_type [worst_of $worst [list $name] $delay_type]]
    }
    foreach {group direction patterns} $::interface_groups {
      set names [lmap port [get_ports -quiet -filter "direction == $direction" $patterns] {get_full_name $port}]
      if {[llength $names] == 0} {
        error "no $direction ports $patterns"
      }
      lappend lines [format "slack\t%s\t%s\t%s" $group $delay_type [worst_of $worst $names $delay_type]]
    }
    lappend lines [format "slack\tregisters\t%s\t%s" $delay_type [worst_of $worst [list ""] $delay_type]]
    lappend lines [format "slack\tall\t%s\t%s" $delay_type [worst_of $worst [list all] $delay_type]]
  }
  return $lines
}

proc worst_of {worst names delay_type} {
  set slack none
  foreach name $names {
    if {[dict exists $worst $name $delay_type]} {
      set value [dict get $worst $name $delay_type]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
  }
  return [expr {$slack eq "none" ? "none" : [format %.3f $slack]}]
}
