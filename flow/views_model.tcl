# Timing model of one corner

source flow/settings.tcl
source flow/views_paths.tcl
set_thread_count $thread_count
set block_mode func
set block_drivers 0
source flow/views_block.tcl
suppress_message STA 1010

set lib_file $::env(VIEW_LIB)
set transitions $::env(VIEW_TRANSITIONS)
set loads $::env(VIEW_LOADS)

puts "Views at $corner_tag, func mode without input drivers:"
report_worst_slack -max
report_worst_slack -min

# Writer's model
# The model writer sets the constraints' derates aside, writes one late clock-to-output arc per output and takes its
# tables from the cells at the ports. We keep its ports and arcs and give every table the figures that this session
# times on the block with the derates.
set written_file $lib_file.written
write_timing_model -library_name ${design_top}_$corner_tag -cell_name $design_top $written_file
set in [open $written_file]
set lib_lines [split [read $in] \n]
close $in
file delete $written_file

set check_groups {}
set output_groups {}
set tree_pins {}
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
      min_clock_tree_path - max_clock_tree_path {
        dict set tree_pins $pin 1
      }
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

# Early capacitance of each input
# The kit's cells give their inputs a lower capacitance on early paths (their capacitance ranges), which a timer takes
# for hold on the flat block. The writer gives a pin only the late capacitance of its net, so a chip's driver of the
# pin was slower on the model than on the block and hold into the block read better. Each input with a net gets a
# range from its net's early and late capacitance.
set scene [sta::cmd_scene]
set capacitance_ranges {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [sta::find_net [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  dict set capacitance_ranges $name [lmap min_max {min max} {
    sta::capacitance_sta_ui [$net capacitance $scene $min_max]
  }]
}

# Transition limit of the inputs
# Every input gets the block's own limit as its max_transition, so that a chip's timer flags a pin edge beyond it. A
# limit beyond the last transition becomes the tables' last point (A0's 160 ps), so that no table is read beyond its
# points within the limit.
set transition_limit [sta::max_slew_check_limit]
if {!($transition_limit > 0.0 && $transition_limit < 1000.0)} {
  error "unread transition limit $transition_limit ps of the block"
}
set load_transition [lindex $transitions end]
if {$transition_limit > $load_transition} {
  lappend transitions [format %g $transition_limit]
}

proc to_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Registers of the clock insertion
# The clock-tree paths carry the early and late arrival at the register that the budgets count from, which the
# constraints name as the reference of every budget of that clock.
set written_file $lib_file.sdc
write_sdc -no_timestamp $written_file
set in [open $written_file]
set written [read $in]
close $in
file delete $written_file
set references {}
foreach {-> clock_name reference} [regexp -all -inline \
    {set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} \
    $written] {
  if {[dict exists $references $clock_name] && [dict get $references $clock_name] ne $reference} {
    error "the budgets of $clock_name count from more than one register"
  }
  dict set references $clock_name $reference
}
dict for {tree_pin ->} $tree_pins {
  if {![dict exists $clock_of_pin $tree_pin] || ![dict exists $references [dict get $clock_of_pin $tree_pin]]} {
    error "no register that the budgets count from on $tree_pin"
  }
}

# Path group for each checked port and data edge
# A check is the worst over the port's endpoints, counted as the writer counts it: the data arrival from 0 at the
# port, less the capture clock's latency, plus the library check (hold the other way round). One search gives
# every group's worst path, where a search from each port took minutes.
set check_ports {}
foreach port_name [dict keys $check_groups] {
  set groups [dict get $check_groups $port_name]
  set clocks [lsort -unique [lmap group $groups {lindex $group 0}]]
  if {[llength $clocks] != 1} {
    error "$port_name has checks against more than one clock"
  }
  set port [get_ports $port_name]
  set clock [dict get $clock_of_pin [lindex $clocks 0]]
  set_input_delay 0 -clock $clock $port
  foreach edge {rise fall} {
    group_path -name input_[llength $check_ports]_$edge -${edge}_from $port
  }
  lappend check_ports $port
}

proc time_checks {point} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set start [[$path_end path] start_path]
    set port_name [get_full_name [$start pin]]
    if {![dict exists $::check_groups $port_name]} {
      continue
    }
    switch [$start edge] {
      ^ {set edge rise}
      v {set edge fall}
      default {error "unread edge [$start edge] at $port_name"}
    }
    set clock [dict get $::clock_of_pin [lindex [dict get $::check_groups $port_name] 0 0]]
    set target [$path_end target_clk_edge]
    if {$target eq "NULL" || [get_name [$path_end target_clk]] ne $clock || [$target transition] ne "^"} {
      error "$port_name reaches [get_full_name [$path_end pin]] on another clock or edge than its model's checks"
    }
    if {[$start arrival] != 0.0} {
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
    if {[dict exists $found $port_name $group_type $edge]} {
      error "two worst $group_type paths from $port_name ($edge)"
    }
    dict set found $port_name $group_type $edge 1
    dict set ::check_values $port_name,$group_type,$edge $point $value
  }
  dict for {port_name groups} $::check_groups {
    foreach edge {rise fall} {
      foreach group $groups {
        if {![dict exists $found $port_name [lindex $group 1] $edge]} {
          error "$port_name ($edge) has no [lindex $group 1] path to its clock at $point ps"
        }
      }
      foreach group_type {setup_rising hold_rising} {
        if {[dict exists $found $port_name $group_type $edge] && [lsearch -index 1 $groups $group_type] < 0} {
          error "$port_name ($edge) has a $group_type path that its model lacks"
        }
      }
    }
  }
}

set outputs [get_ports [dict keys $output_groups]]

proc time_outputs {point} {
  foreach edge {rise fall} {
    foreach delay_type {max min} {
      set found 0
      foreach path_end [find_timing_paths -${edge}_to $::outputs -path_delay $delay_type -group_path_count 100000 \
          -endpoint_path_count 1] {
        set port_name [get_full_name [$path_end pin]]
        set clock [dict get $::clock_of_pin [dict get $::output_groups $port_name]]
        set launch [get_property $path_end startpoint_clock]
        if {$launch eq "" || [get_name $launch] ne $clock} {
          error "$port_name is reached from another clock than $clock"
        }
        dict set ::output_figures $port_name,$delay_type,cell_$edge $point [to_ps [$path_end data_arrival_time]]
        dict set ::output_figures $port_name,$delay_type,${edge}_transition $point \
          [get_property [get_ports $port_name] slew_${delay_type}_$edge]
        incr found
      }
      if {$found != [llength $::outputs]} {
        error "$found of [llength $::outputs] outputs have a $delay_type $edge path at $point"
      }
    }
  }
}

# Checks, insertion and clock-to-output at each clock transition
# Each clock transition retimes the whole block. The checks are timed at every data transition under it, the
# outputs at the constraints' load.
set check_values {}
set output_figures {}
set insertion {}
set constraints_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex $outputs 0] max]]
set load_now [lsearch -exact -inline -real $loads [format %.3f $constraints_load]]
if {$load_now eq ""} {
  error "the constraints' load is not among the table's loads $loads"
}
foreach clock_transition $transitions {
  set_input_transition $clock_transition $clock_ports
  dict for {clock_name reference} $references {
    set clock [lindex [get_clocks $clock_name] 0]
    lassign [lmap time [$clock waveform] {to_ps $time}] rise_time fall_time
    set pin [get_pins $reference]
    foreach delay_type {min max} {
      dict set insertion $clock_name,$delay_type,rise $clock_transition \
        [expr {[get_property $pin arrival_${delay_type}_rise] - $rise_time}]
      dict set insertion $clock_name,$delay_type,fall $clock_transition \
        [expr {[get_property $pin arrival_${delay_type}_fall] - $fall_time}]
    }
  }
  foreach transition $transitions {
    set_input_transition $transition $check_ports
    time_checks [list $transition $clock_transition]
  }
  time_outputs [list $load_now $clock_transition]
  puts "Views at $corner_tag: [dict size $check_groups] inputs timed at $transitions ps and\
    [llength $outputs] outputs at $load_now fF, clock transition $clock_transition ps"
}
dict for {clock_name reference} $references {
  puts [format "Views at %s: %s insertion at %s, early %s ps, late %s ps" $corner_tag $clock_name $reference \
    [lmap value [dict values [dict get $insertion $clock_name,min,rise]] {format %.3f $value}] \
    [lmap value [dict values [dict get $insertion $clock_name,max,rise]] {format %.3f $value}]]
}
set_input_transition 0 $check_ports

# Clock-to-output at each load
# The timer keeps the reduced parasitics of a net, with the load that it first saw, until the net's parasitics are
# read again. So every other load than the constraints' is followed by a new reading of the output nets'
# parasitics, which retimes the whole block. The loads are timed at the last clock transition of the make's points,
# and a table's other rows take the same load dependence from the arrivals that each clock transition gave at the
# constraints' load.
set reference_transition $load_transition
# The edge loop leaves the clock pins at the tables' last point, which is not the reference on A0
set_input_transition $reference_transition $clock_ports
foreach load $loads {
  if {$load == $load_now} {
    continue
  }
  set_load $load $outputs
  read_spef $::env(VIEW_OUTPUT_SPEF)
  time_outputs [list $load $reference_transition]
  puts "Views at $corner_tag: [llength $outputs] outputs timed at $load fF, clock transition $reference_transition ps"
}
dict for {key figures} $output_figures {
  foreach load $loads {
    foreach clock_transition $transitions {
      if {![dict exists $figures [list $load $clock_transition]]} {
        set at_load [dict get $figures [list $load $reference_transition]]
        set clock_shift [expr {[dict get $figures [list $load_now $clock_transition]] \
          - [dict get $figures [list $load_now $reference_transition]]}]
        dict set output_figures $key [list $load $clock_transition] [expr {$at_load + $clock_shift}]
      }
    }
  }
}

# Model with the block's figures
# Rows of a table go along its first index, and each row along the second
proc table {indent name template index_1 index_2 values} {
  set text [list "$indent$name\($template\) \{" "$indent  index_1(\"[join $index_1 {, }]\");"]
  if {[llength $index_2] > 0} {
    lappend text "$indent  index_2(\"[join $index_2 {, }]\");"
  }
  set rows [lmap row $values {format {"%s"} [join [lmap value $row {format %.3f $value}] ", "]}]
  return [concat $text [list "$indent  values([join $rows {, }]);" "$indent\}"]]
}

proc check_group {indent port_name related_pin group_type} {
  set text [list "${indent}timing() \{" "$indent  related_pin : \"$related_pin\";" \
    "$indent  timing_type : $group_type;"]
  foreach edge {rise fall} {
    set figures [dict get $::check_values $port_name,$group_type,$edge]
    set values [lmap transition $::transitions {
      lmap clock_transition $::transitions {dict get $figures [list $transition $clock_transition]}
    }]
    lappend text {*}[table "$indent  " ${edge}_constraint view_check $::transitions $::transitions $values]
  }
  return [lappend text "$indent\}"]
}

# Early times go into a second arc with an sdf_cond, which a timer takes for min paths because it is the faster of
# the two parallel arcs.
proc output_group {indent port_name related_pin delay_type} {
  set text [list "${indent}timing() \{" "$indent  related_pin : \"$related_pin\";" \
    "$indent  timing_type : rising_edge;"]
  if {$delay_type eq "min"} {
    lappend text "$indent  sdf_cond : \"1'b1\";"
  }
  foreach table_name {cell_rise rise_transition cell_fall fall_transition} {
    set figures [dict get $::output_figures $port_name,$delay_type,$table_name]
    set values [lmap clock_transition $::transitions {
      lmap load $::loads {dict get $figures [list $load $clock_transition]}
    }]
    lappend text {*}[table "$indent  " $table_name view_output $::transitions $::loads $values]
  }
  return [lappend text "$indent\}"]
}

proc tree_group {indent pin group_type} {
  set clock_name [dict get $::clock_of_pin $pin]
  set delay_type [expr {$group_type eq "min_clock_tree_path" ? "min" : "max"}]
  set text [list "${indent}timing() \{" "$indent  timing_sense : positive_unate;" "$indent  timing_type : $group_type;"]
  foreach edge {rise fall} {
    set figures [dict get $::insertion $clock_name,$delay_type,$edge]
    lappend text {*}[table "$indent  " cell_$edge view_clock $::transitions {} \
      [list [lmap clock_transition $::transitions {dict get $figures $clock_transition}]]]
  }
  return [lappend text "$indent\}"]
}

set result {}
set ranges_written 0
set pin ""
set group {}
set depth 0
set supply ""
set template ""
set templates_written {}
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

  # The writer's table templates give way to the model's own
  if {$template ne ""} {
    if {[regexp {^\s*\}} $line]} {
      set template ""
    }
    continue
  }
  if {[regexp {^(\s*)lu_table_template\(} $line -> indent]} {
    if {![dict exists $templates_written $indent]} {
      set index [join $transitions {, }]
      lappend result "${indent}lu_table_template(view_check) \{" \
        "$indent  variable_1 : constrained_pin_transition;" "$indent  variable_2 : related_pin_transition;" \
        "$indent  index_1(\"$index\");" "$indent  index_2(\"$index\");" "$indent\}" \
        "${indent}lu_table_template(view_output) \{" "$indent  variable_1 : input_net_transition;" \
        "$indent  variable_2 : total_output_net_capacitance;" "$indent  index_1(\"$index\");" \
        "$indent  index_2(\"[join $loads {, }]\");" "$indent\}" \
        "${indent}lu_table_template(view_clock) \{" "$indent  variable_1 : input_net_transition;" \
        "$indent  index_1(\"$index\");" "$indent\}"
      dict set templates_written $indent 1
    }
    set template $line
    continue
  }

  # The writer leaves the area without its semicolon
  regsub {^(\s*area : [0-9.]+)\s*$} $line {\1;} line

  if {$depth == 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
    if {[regexp {^(\s*)timing\(\)} $line -> group_indent]} {
      set group [list $line]
      set depth 1
      continue
    }
    # A timer counts an output's pin capacitance into the load it drives, which the tables already take as the
    # chip's load alone, so outputs get none.
    if {[dict exists $output_groups $pin] && [regexp {^(\s*)capacitance : } $line -> indent]} {
      set line "${indent}capacitance : 0.0000;"
    }
    if {$pin ne "" && ![dict exists $output_groups $pin] && [regexp {^(\s*)capacitance : ([0-9.]+);} $line -> indent late]} {
      lappend result $line
      if {![dict exists $capacitance_ranges $pin]} {
        if {$late != 0.0} {
          error "$pin has $late fF in the written model and no net in the block"
        }
      } else {
        lassign [dict get $capacitance_ranges $pin] net_early net_late
        if {abs($net_late - $late) > 0.001 || $net_early > $net_late} {
          error "$pin has $late fF in the written model, its net $net_early to $net_late fF"
        }
        foreach edge {rise fall} {
          lappend result [format "%s%s_capacitance_range(%.4f, %s);" $indent $edge $net_early $late]
        }
        incr ranges_written
      }
      lappend result [format "%smax_transition : %.1f;" $indent $transition_limit]
      continue
    }
    lappend result $line
    if {[regexp {^library \(} $line]} {
      lappend result "  /* Timed on the block with the constraints' OCV derates. Early clock-to-output times stand" \
        "     in the groups with an sdf_cond. The clock-tree paths give the insertion that the budgets count from. */"
    }
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }

  set text [join $group \n]
  set group_type [lindex [regexp -inline {timing_type : (\w+)} $text] 1]
  set related_pin [lindex [regexp -inline {related_pin : "([^"]+)"} $text] 1]
  switch $group_type {
    rising_edge {
      lappend result {*}[output_group $group_indent $pin $related_pin max] \
        {*}[output_group $group_indent $pin $related_pin min]
    }
    setup_rising - hold_rising {
      lappend result {*}[check_group $group_indent $pin $related_pin $group_type]
    }
    min_clock_tree_path - max_clock_tree_path {
      lappend result {*}[tree_group $group_indent $pin $group_type]
    }
    default {
      error "unexpected $group_type group at $pin"
    }
  }
}

set out [open $lib_file w]
puts -nonewline $out [join $result \n]
close $out
puts "Views at $corner_tag: model written to $lib_file, $ranges_written inputs with an early capacitance, inputs limited\
  to $transition_limit ps"
