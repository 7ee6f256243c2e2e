# Hand-off views of a final database: a corner's model and parasitics, or a mode's constraints and netlist

source flow/settings.tcl
source flow/views_paths.tcl
set_thread_count $thread_count

set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set constraints_dir $::env(VIEW_CONSTRAINTS)
set ::clock_tree_built 1

# Arrival at each output by edge and by late (max) or early (min) path
proc output_arrivals {} {
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach delay_type {max min} {
        set figures [worst_port_path -${edge}_to $name $delay_type]
        if {$figures ne ""} {
          dict set arrivals $name $edge $delay_type [lindex $figures 1]
        }
      }
    }
  }
  return $arrivals
}

# Scale the cell_rise and cell_fall tables of the clocked output arcs in a written model. The writer puts early
# times in the groups that have an sdf_cond and late times in the others.
proc scale_output_arcs {lib_file derated plain} {
  set in [open $lib_file]
  set lines [split [read $in] \n]
  close $in
  set pin ""
  set clocked 0
  set early 0
  set factor ""
  set in_values 0
  set scaled 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clocked 0
      set early 0
    } elseif {[regexp {timing_type : (rising|falling)_edge\s*;} $line]} {
      set clocked 1
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
      set early 1
    } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set delay_type [expr {$early ? "min" : "max"}]
      if {![dict exists $derated $pin $edge $delay_type] || ![dict exists $plain $pin $edge $delay_type]} {
        error "no $delay_type $edge path to $pin for its clock-to-output arc"
      }
      set factor [expr {[dict get $derated $pin $edge $delay_type] / [dict get $plain $pin $edge $delay_type]}]
      incr scaled
    } elseif {$factor ne "" && [regexp {^\s*\}} $line]} {
      set factor ""
    } elseif {$factor ne "" && ($in_values || [regexp {^\s*values\(} $line])} {
      set in_values [expr {![string match *)* $line]}]
      set numbers {}
      foreach value [regexp -all -inline {[-+0-9.eE]+} [lindex [regexp -inline {"[^"]*"} $line] 0]] {
        lappend numbers [format %.2f [expr {$value * $factor}]]
      }
      regsub {"[^"]*"} $line "\"[join $numbers ,]\"" line
    }
    lappend result $line
  }
  set out [open $lib_file w]
  puts -nonewline $out [join $result \n]
  close $out
  return $scaled
}

if {[info exists ::env(VIEW_CORNER)]} {
  # Timing model and parasitics
  # One corner a session, because with both corners loaded the fast model takes the slow clock-to-output.
  set corner $::env(VIEW_CORNER)
  switch $corner {
    slow {set corner_libs $liberty_files; set corner_tag ss}
    fast {set corner_libs $fast_liberty_files; set corner_tag ff}
    default {error "unknown corner $corner"}
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_db $view_db

  # interface.sdc leaves out the input driving cell when this is set
  set ::block_views 1
  read_sdc $constraints_dir/func.sdc
  source $rc_script

  # The kit has one set of extraction rules, so both corners' files hold the same parasitics, to rounding.
  set spef_file $view_dir/${design_top}_$corner.spef
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  read_spef $spef_file

  puts "Views at $corner_tag, func mode without input drivers:"
  report_worst_slack -max
  report_worst_slack -min
  set lib_file $view_dir/${design_top}_$corner_tag.lib
  set derated [output_arrivals]
  write_timing_model -library_name ${design_top}_$corner_tag -cell_name $design_top $lib_file

  # Clock-to-output arcs
  # The model writer derates the setup and hold checks but leaves clock-to-output arcs without the derates. Each
  # output's arcs are scaled by the ratio of its derated arrival to its arrival without derates.
  unset_timing_derate
  set scaled [scale_output_arcs $lib_file $derated [output_arrivals]]
  puts "Views at $corner_tag: $scaled clock-to-output tables scaled to the derated arrivals"
} else {
  # Mode constraints as the integrator reads them, drivers included
  set mode $::env(VIEW_MODE)
  define_corners slow fast
  foreach lib $liberty_files {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
  }
  read_db $view_db
  read_sdc $constraints_dir/$mode.sdc
  set sdc_file $view_dir/${design_top}_$mode.sdc
  write_sdc $sdc_file

  # The writer names the slow library in set_driving_cell, which a session at the fast corner doesn't hold.
  # Without the name each corner takes its own cell, as the source constraints do.
  set in [open $sdc_file]
  set text [read $in]
  close $in
  set out [open $sdc_file w]
  puts -nonewline $out [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $out
  if {$mode eq "func"} {
    write_verilog -remove_cells [concat $filler_cells $tap_cell] $view_dir/$design_top.v
  }
}
