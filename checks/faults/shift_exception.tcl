# Shift exception fault: hold exception widened to all control registers

set out_dir [lindex $argv 0]
set target shift.sdc
set pattern {get_cells {u_csr.write_target* u_csr.write_clear* u_csr.lane_enable* u_csr.scratch*
  u_csr.u_write_request_sync.stage_first* u_csr.u_shadow_ack_sync.stage_first*}}
set widened {get_cells u_csr.*}

file delete -force $out_dir
file mkdir $out_dir
foreach path [glob constraints/*.sdc] {
  file copy $path $out_dir
}

# Widened pattern
set file [open constraints/$target]
set text [read $file]
close $file
set faulty [string map [list $pattern $widened] $text]
if {$faulty eq $text} {
  puts stderr "constraints/$target does not name the control registers as expected"
  exit 1
}
set file [open $out_dir/$target w]
puts -nonewline $file "# constraints/$target with a wider hold exception, written by checks/faults/shift_exception.tcl\n$faulty"
close $file
puts "FAULT $out_dir/$target: the hold exception from ring_clk covers every D pin of the control registers"
