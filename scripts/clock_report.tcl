# Clock report at both corners

if {![info exists ::fast_liberty_files]} {
  source flow/settings.tcl
  source flow/helpers.tcl
}
# Alone on LAYOUT_DB
if {[ord::get_db_block] eq "NULL"} {
  define_corners slow fast
  foreach lib $liberty_files {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
  }
  read_db $::env(LAYOUT_DB)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Rising arrival, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Insertion and skew of each clock
set clock_report_misses 0
set clock_mean [dict create]
set register_clock [dict create]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set register_pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend register_pins $pin
    }
  }

  # Registers on the port net
  set port_net [get_nets -of_objects [get_ports $clock]]
  set untreed [llength [lsearch -all [lmap pin $register_pins {get_full_name [get_nets -of_objects $pin]}] [get_full_name $port_net]]]
  if {$untreed > 0} {
    puts "Clock $clock: $untreed registers hang on the port net without a tree"
    incr clock_report_misses
  }

  foreach corner {slow fast} {
    set arrivals {}
    set names {}
    foreach pin $register_pins {
      set arrival [clock_arrival $pin $clock $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
        dict set ::register_arrival($corner) [get_full_name $pin] $arrival
        dict set register_clock [get_full_name $pin] $clock
      }
    }
    if {[llength $arrivals] != [llength $register_pins]} {
      puts "Clock $clock: [expr {[llength $register_pins] - [llength $arrivals]}] register pins have no arrival at $corner"
      incr clock_report_misses
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    lassign [summary $arrivals] earliest mean latest
    puts [format "Clock %-8s %-4s %6d registers, insertion %6.1f ps (%6.1f to %6.1f), skew %5.1f ps" \
      $clock $corner [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}]]
    dict set clock_mean $clock $corner $mean
  }
}

# Port registers against their clock's mean
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
  {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode)$}]
set port_registers [concat \
  [get_fanout -from [get_ports $data_inputs] -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
foreach corner {slow fast} {
  set worst 0.0
  set worst_name ""
  foreach cell $port_registers {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq "" || ![dict exists $::register_arrival($corner) [get_full_name $pin]]} {
      continue
    }
    set clock [dict get $register_clock [get_full_name $pin]]
    set offset [expr {[dict get $::register_arrival($corner) [get_full_name $pin]] - [dict get $clock_mean $clock $corner]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name [get_full_name $cell]
    }
  }
  puts [format "Port registers %-4s worst %+6.1f ps from their clock's mean (%s)" $corner $worst $worst_name]
}
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1
}

# Macro lead over its own unit
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin_name $macro_clock_pins {
      if {[$inst findITerm $pin_name] ne "NULL"} {
        lappend macro_pins [get_pins [plain_name $inst]/$pin_name]
      }
    }
  }
}
foreach pin $macro_pins {
  set name [get_full_name $pin]
  set prefix [expr {[regexp {^(g_lane\[[0-9]+\]\.)} $name -> lane] ? $lane : $unit_prefix(hub)}]
  set leads {}
  foreach corner {slow fast} {
    set unit_arrivals {}
    dict for {register arrival} $::register_arrival($corner) {
      if {[string equal -length [string length $prefix] $prefix $register]} {
        lappend unit_arrivals $arrival
      }
    }
    set arrival [clock_arrival $pin clk $corner]
    if {$arrival eq "" || [llength $unit_arrivals] == 0} {
      puts "Macro clock $name: no arrival at $corner"
      incr clock_report_misses
      continue
    }
    lappend leads [expr {[lindex [summary $unit_arrivals] 1] - $arrival}]
  }
  if {[llength $leads] == 2} {
    puts [format "Macro clock %-50s leads its unit by %5.1f ps at SS, %5.1f ps at FF" $name {*}$leads]
  }
}
puts "Clock report: $clock_report_misses faults"
