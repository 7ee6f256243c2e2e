# Timing model of one corner

source flow/settings.tcl
source flow/views_paths.tcl
set_thread_count $thread_count
source flow/views_block.tcl
suppress_message STA 1010

set lib_file $::env(VIEW_LIB)

puts "Views at $corner_tag, func mode without input drivers:"
report_worst_slack -max
report_worst_slack -min
# The model writer sets the constraints' derates aside and writes one late clock-to-output arc per output, so its
# model is the block without OCV and without its early outputs. We keep the writer's ports, arcs and load tables
# and give them the figures that this session times with the derates.
write_timing_model -library_name ${design_top}_$corner_tag -cell_name $design_top $lib_file

# Pin and clock of every timing group in the written model
set in [open $lib_file]
set lib_lines [split [read $in] \n]
close $in

set check_groups {}
set output_groups {}
set pin ""
foreach line $lib_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*related_pin : "([^"]+)"} $line -> related_pin]} {
    set related($pin) $related_pin
  } elseif {[regexp {^\s*timing_type : (\w+)\s*;} $line -> group_type]} {
    switch $group_type {
      setup_rising - hold_rising {
        dict lappend check_groups $pin [list $related($pin) $group_type]
      }
      rising_edge {
        if {[dict exists $output_groups $pin]} {
          error "$pin has clock-to-output arcs from more than one clock"
        }
        dict set output_groups $pin $related($pin)
      }
      min_clock_tree_path - max_clock_tree_path {}
      default {
        error "$pin has a $group_type arc, which this script does not time"
      }
    }
  }
}
if {[dict size $check_groups] == 0 || [dict size $output_groups] == 0} {
  error "the written model has no checks or no clock-to-output arcs"
}

set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER {dict set supplies [$bterm getName] primary_power}
    GROUND {dict set supplies [$bterm getName] primary_ground}
  }
}

set clock_of_pin {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_pin [get_full_name $source] [get_name $clock]
  }
}

proc to_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Checks
# Each check is the worst over the port's endpoints, counted as the writer counts it: the data arrival from 0 at
# the port, less the capture clock's latency, plus the library check (hold the other way round).
set check_values {}
dict for {port_name groups} $check_groups {
  set clocks [lsort -unique [lmap group $groups {lindex $group 0}]]
  if {[llength $clocks] != 1} {
    error "$port_name has checks against more than one clock"
  }
  set clock [dict get $clock_of_pin [lindex $clocks 0]]
  set port [get_ports $port_name]
  set_input_delay 0 -clock $clock $port
  foreach edge {rise fall} {
    set worst {}
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100000 \
        -endpoint_path_count 1] {
      set target [$path_end target_clk_edge]
      if {$target eq "NULL"} {
        continue
      }
      if {[get_name [$path_end target_clk]] ne $clock || [$target transition] ne "^"} {
        error "$port_name reaches [get_full_name [$path_end pin]] on another clock or edge than its model's checks"
      }
      if {[[[$path_end path] start_path] arrival] != 0.0} {
        error "$port_name keeps an input delay of the constraints beside the one set here"
      }
      set arrival [to_ps [$path_end data_arrival_time]]
      set latency [to_ps [$path_end target_clk_delay]]
      set margin [to_ps [$path_end margin]]
      if {[$path_end min_max] eq "max"} {
        set group_type setup_rising
        set value [expr {$arrival - $latency + $margin}]
      } else {
        set group_type hold_rising
        set value [expr {$latency - $arrival + $margin}]
      }
      if {![dict exists $worst $group_type] || $value > [dict get $worst $group_type]} {
        dict set worst $group_type $value
      }
    }
    if {[lsort [dict keys $worst]] ne [lsort [lmap group $groups {lindex $group 1}]]} {
      error "$port_name ($edge) has [dict keys $worst] paths to $clock, its model [lmap group $groups {lindex $group 1}]"
    }
    dict for {group_type value} $worst {
      dict set check_values $port_name $group_type $edge $value
    }
  }
}
puts "Views at $corner_tag: [llength [join [dict values $check_groups]]] checks timed at [dict size $check_groups] inputs"

# Clock-to-output tables
# The ports can't be timed at other loads than the constraints' in one session: the timer keeps the parasitics
# that it reduced with that load, and a smaller set_load on a port changes nothing. So each table keeps the
# writer's load dependence, which is the driver cell's own table, moved onto the derated arrival and slew at the
# constraints' load, and its arrivals scaled about that point by the ratio of derated to plain arrival.
set outputs [get_ports [dict keys $output_groups]]

proc output_arrivals {outputs} {
  set arrivals {}
  foreach edge {rise fall} {
    foreach delay_type {max min} {
      set found 0
      foreach path_end [find_timing_paths -${edge}_to $outputs -path_delay $delay_type -group_path_count 100000 \
          -endpoint_path_count 1] {
        set port_name [get_full_name [$path_end pin]]
        set clock [dict get $::clock_of_pin [dict get $::output_groups $port_name]]
        set launch [get_property $path_end startpoint_clock]
        if {$launch eq "" || [get_name $launch] ne $clock} {
          error "$port_name is reached from another clock than $clock"
        }
        dict set arrivals $port_name $edge $delay_type [to_ps [$path_end data_arrival_time]]
        incr found
      }
      if {$found != [llength $outputs]} {
        error "$found of [llength $outputs] outputs have a $delay_type $edge path"
      }
    }
  }
  return $arrivals
}

set output_loads {}
set output_slews {}
foreach port $outputs {
  set port_name [get_full_name $port]
  dict set output_loads $port_name [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach edge {rise fall} {
    foreach delay_type {max min} {
      dict set output_slews $port_name $edge $delay_type [get_property $port slew_${delay_type}_$edge]
    }
  }
}
set derated_arrivals [output_arrivals $outputs]
unset_timing_derate
set plain_arrivals [output_arrivals $outputs]
puts "Views at $corner_tag: [llength $outputs] outputs timed at the constraints' load"

# Model with the derated figures
# Early clock-to-output times go into a second arc with an sdf_cond, which a timer takes for min paths because
# it is the faster of the two parallel arcs.
proc interpolate {xs ys x} {
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    lassign [lrange $xs $i [expr {$i + 1}]] x1 x2
    if {$x >= $x1 && $x <= $x2} {
      lassign [lrange $ys $i [expr {$i + 1}]] y1 y2
      return [expr {$y1 + ($y2 - $y1) * ($x - $x1) / ($x2 - $x1)}]
    }
  }
  error "load $x outside the table's $xs"
}

proc moved_table {port_name index values edge delay_type figure} {
  set loads [lmap value [split $index ,] {string trim $value}]
  set values [lmap value [split $values ,] {string trim $value}]
  set at_load [interpolate $loads $values [dict get $::output_loads $port_name]]
  if {$figure eq "arrival"} {
    set measured [dict get $::derated_arrivals $port_name $edge $delay_type]
    set scale [expr {$measured / [dict get $::plain_arrivals $port_name $edge $delay_type]}]
  } else {
    set measured [dict get $::output_slews $port_name $edge $delay_type]
    set scale 1.0
  }
  return [join [lmap value $values {format %.3f [expr {$measured + $scale * ($value - $at_load)}]}] ,]
}

proc output_group {port_name group delay_type} {
  set text {}
  foreach line $group {
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      if {[string match cell_* $table]} {
        set edge [string range $table 5 end]
        set figure arrival
      } else {
        set edge [lindex [split $table _] 0]
        set figure slew
      }
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    } elseif {[regexp {^(\s*)values\("([^"]+)"\)} $line -> indent values]} {
      set line "${indent}values(\"[moved_table $port_name $index $values $edge $delay_type $figure]\");"
    } elseif {$delay_type eq "min" && [regexp {^(\s*)timing_type : rising_edge} $line -> indent]} {
      lappend text $line "${indent}sdf_cond : \"1'b1\";"
      continue
    }
    lappend text $line
  }
  return $text
}

set result {}
set pin ""
set group {}
set depth 0
set supply ""
foreach line $lib_lines {
  # The writer gives the supplies as signal inputs. They become pg_pins on the library's voltage map.
  if {$supply ne ""} {
    if {[regexp {^\s*\}} $line]} {
      set supply ""
    } elseif {![regexp {^\s*(direction|capacitance) : } $line]} {
      error "supply $supply has more in the written model than a direction and a capacitance"
    }
    continue
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent name] && [dict exists $supplies $name]} {
    set supply $name
    set type [dict get $supplies $name]
    lappend result "${indent}pg_pin(\"$name\") {" "$indent  pg_type : $type;" "$indent  voltage_name : \"$name\";" \
      "$indent}"
    continue
  }
  if {[regexp {^(\s*)nom_voltage\s*: ([0-9.]+)} $line -> indent voltage]} {
    lappend result $line
    dict for {name type} $supplies {
      lappend result "${indent}voltage_map(\"$name\", [expr {$type eq "primary_power" ? $voltage : 0.0}]);"
    }
    continue
  }
  # The writer leaves the area without its semicolon
  regsub {^(\s*area : [0-9.]+)\s*$} $line {\1;} line

  if {$depth == 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    # A timer counts an output's pin capacitance into the load it drives, which the tables already take as the
    # chip's load alone, so outputs get none.
    if {[dict exists $output_groups $pin] && [regexp {^(\s*)capacitance : } $line -> indent]} {
      set line "${indent}capacitance : 0.0000;"
    }
    lappend result $line
    if {[regexp {^library \(} $line]} {
      lappend result "  /* Derated by the constraints' OCV. Early times stand in the groups with an sdf_cond. */"
    }
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }

  set group_type [lindex [regexp -inline {timing_type : (\w+)} [join $group \n]] 1]
  if {$group_type eq "rising_edge"} {
    lappend result {*}[output_group $pin $group max] {*}[output_group $pin $group min]
  } elseif {$group_type in {setup_rising hold_rising}} {
    foreach line $group {
      if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
      } elseif {[regexp {^(\s*)values\(} $line -> indent]} {
        set line "${indent}values(\"[format %.3f [dict get $check_values $pin $group_type $edge]]\");"
      }
      lappend result $line
    }
  } else {
    lappend result {*}$group
  }
}

set out [open $lib_file w]
puts -nonewline $out [join $result \n]
close $out
puts "Views at $corner_tag: model written to $lib_file"
