# The views read back by the open tools, for flow/views_compare.py

source flow/settings.tcl
source flow/views_paths.tcl

set view_dir $::env(VIEW_DIR)
set figures_file $::env(VIEW_FIGURES)
set out [open $figures_file w]
puts $out "# Read back by flow/views_readback.tcl"

if {$::env(VIEW_READ) eq "abstract"} {
  read_lef $tech_lef
  read_lef $view_dir/$design_top.lef
  set master [[ord::get_db] findMaster $design_top]
  if {$master eq "NULL"} {
    error "no macro $design_top in the abstract"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts $out [format "size\t%.3f\t%.3f" \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts $out "pin\t[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]\t[lsort -unique $layers]"
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
  }
  dict for {layer count} $obstructions {
    puts $out "obstruction\t$layer\t$count"
  }
} elseif {$::env(VIEW_READ) eq "timing"} {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  lassign [corner_views $corner] corner_libs corner_tag
  # The sequential libraries whose clock gates pass the clock in shift mode, as final timing reads them
  read_corner_libraries $corner_libs $corner_tag
  read_verilog $view_dir/$design_top.v
  link_design $design_top
  read_spef $view_dir/${design_top}_$corner.spef
  read_sdc $view_dir/${design_top}_${mode}_$corner_tag.sdc

  # Drivers without parasitics are allowed only on nets that nothing loads
  with_output_to_variable report "report_parasitic_annotation -report_unannotated"
  if {![regexp {Found ([0-9]+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $report -> partial]} {
    error "unread annotation report:\n$report"
  }
  set loaded 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      # A port's net carries the port's name in the netlist
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name is not a pin or port"
    }
    if {[llength $net] == 0} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      incr loaded
      puts "Unannotated driver with loads: $name"
    }
  }
  puts $out "unannotated\t$unannotated"
  puts $out "unannotated_with_loads\t$loaded"
  puts $out "partially_unannotated\t$partial"
  puts $out [join [interface_slacks] \n]
} else {
  error "unknown read-back $::env(VIEW_READ)"
}
close $out
puts "Read back: $figures_file"
