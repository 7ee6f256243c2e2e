# The block's views in a small top, one corner and one case of the top a session: the model side reads the timing
# model, the flat side the block's netlist with its parasitics. Both time func mode from the top's registers, with the
# same top constraints, and write the worst setup and hold slack of each port register for flow/views_top.py.

source flow/settings.tcl
source flow/views_paths.tcl

set view_dir $::env(VIEW_DIR)
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set top_netlist $::env(VIEW_TOP_NETLIST)
set figures_file $::env(VIEW_FIGURES)
lassign [corner_views $corner] corner_libs corner_tag

# The cells' libraries as final timing reads them, with the block's memories
read_corner_libraries $corner_libs $corner_tag
switch $side {
  model {
    read_liberty $view_dir/${design_top}_$corner_tag.lib
  }
  flat {
    read_verilog $view_dir/$design_top.v
  }
  default {
    error "unknown side $side"
  }
}
read_verilog $top_netlist
link_design ${design_top}_top
if {$side eq "flat"} {
  # The nets inside the block under the instance's path, and the nets that cross its pins as the top's nets
  read_spef -path u_block $view_dir/${design_top}_$corner.spef
  read_spef $::env(VIEW_TOP_SPEF)
  with_output_to_variable report "report_parasitic_annotation"
  if {![regexp {Found ([0-9]+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $report -> partial]} {
    error "unread annotation report:\n$report"
  }
  # Only the top's own nets, from its ports and registers, go without parasitics
  set top_drivers [expr {[llength [get_ports -filter "direction == input"]] + [llength [get_cells -filter "ref_name == DFFHQNx1_ASAP7_75t_R"]]}]
  puts "Flat annotation: $unannotated unannotated and $partial partially unannotated drivers, $top_drivers top drivers"
} elseif {$::env(VIEW_TOP_SPEF) ne ""} {
  # The top's wires between its cells and the model's pins
  read_spef $::env(VIEW_TOP_SPEF)
}

# The top's constraints: each clock on the block's clock pin and on the top's registers with one ideal edge, the
# block's uncertainty, the top's own tree not yet built
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports {clk_block clk_top}]
create_clock -name ring_clk -period 10000 [get_ports {ring_clk_block ring_clk_top}]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY_PS) [all_clocks]
set_propagated_clock [all_clocks]
set_input_transition $::env(VIEW_TOP_CLOCK_TRANSITION_PS) [get_ports {clk_block clk_top ring_clk_block ring_clk_top}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The two clocks are asynchronous, as in the block's own constraints
set_clock_groups -asynchronous -group clk -group ring_clk
# The block's OCV derates on every cell and net. The model's arcs carry them already, so the model's cell is left
# out, as the integration notes tell a chip to do.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$side eq "model"} {
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$design_top]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$design_top]
} else {
  foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
}

# Worst slack of the paths from or to one top register, or none
proc register_slack {option pin delay_type} {
  set command "report_checks $option \[get_pins [list $pin]\] -path_delay $delay_type -format end -digits 4"
  with_output_to_variable report $command
  set slack none
  foreach line [split $report \n] {
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival value]} {
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
  }
  if {$slack eq "none" && ![regexp {No paths found} $report]} {
    error "unread report of $pin:\n$report"
  }
  return $slack
}

# Largest late transition at the loads of a top net, which on the model side is the model's pin
proc load_transition {net} {
  set largest 0.0
  foreach pin [sta::net_load_pins $net] {
    foreach edge {rise fall} {
      set largest [expr {max($largest, [get_property $pin slew_max_$edge])}]
    }
  }
  return $largest
}

set out [open $figures_file w]
puts $out "# The views in a top, $side at $corner_tag, by flow/views_top.tcl"
set ports_file [file rootname $top_netlist].ports
set in [open $ports_file]
set count 0
foreach line [split [read $in] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] port direction register sides
  if {$direction eq "input"} {
    set option -from
    set pin $register/CLK
  } else {
    set option -to
    set pin $register/D
  }
  foreach delay_type {max min} {
    set checked [expr {$delay_type in [split $sides ,] ? "checked" : "unchecked"}]
    puts $out "port\t$port\t$delay_type\t[register_slack $option $pin $delay_type]\t$checked"
  }
  if {$direction eq "input"} {
    set net [get_nets n_[regsub -all {[^A-Za-z0-9_]} $port _]]
    puts $out "transition\t$port\t[format %.2f [load_transition $net]]"
  }
  incr count
}
close $in
if {$count == 0} {
  error "$ports_file lists no port registers"
}
foreach delay_type {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay_type]]
  puts $out "worst\t$delay_type\t[format %.4f $slack]"
}
close $out
puts "Views in a top, $side at $corner_tag: $count port registers, $figures_file"
