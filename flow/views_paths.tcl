# Corners and port paths, for the view scripts

# Liberty files and file tag of a corner
proc corner_views {corner} {
  switch $corner {
    slow {return [list $::liberty_files ss]}
    fast {return [list $::fast_liberty_files ff]}
  }
  error "unknown corner $corner"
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
