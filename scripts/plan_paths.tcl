# Worst setup path of each budgeted connection

proc report_worst_path {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts [format "Path %-20s none found" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "Path %-20s slack %7.1f ps  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_worst_path "coder loop" -from [get_cells -hierarchical *u_context_store*u_macro] -to [get_cells -hierarchical *u_coder*]
report_worst_path "context index" -to [get_pins -hierarchical *u_context_store*u_macro/*addr*]
report_worst_path "bank address" -to [get_pins -hierarchical u_hub*u_ram/addr_in*]
report_worst_path "reference broadcast" -from [get_cells -hierarchical u_hub.*] -to [get_cells -hierarchical *u_reference_buffer*]
report_worst_path "parser to lanes" -from [get_cells -hierarchical u_parser.*] -to [get_cells -hierarchical g_lane*]
report_worst_path "lanes to packer" -from [get_cells -hierarchical *u_output_buffer*] -to [get_cells -hierarchical u_packer*]
report_worst_path "packer to port" -to [get_ports cod_*]
