# Hand-off views of a final database: a mode's constraints, and with func the netlist

source flow/settings.tcl
set_thread_count $thread_count

set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set constraints_dir $::env(VIEW_CONSTRAINTS)
set ::clock_tree_built 1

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
