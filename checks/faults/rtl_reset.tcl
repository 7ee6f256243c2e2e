# Four-state fault: skid buffers' main_valid without reset

set out_dir [lindex $argv 0]
set target skid_buffer.sv
set with_reset "    if (rst) begin\n      main_valid <= 1'b0;\n      skid_valid <= 1'b0;\n"
set without_reset "    if (rst) begin\n      skid_valid <= 1'b0;\n"

file delete -force $out_dir
file mkdir $out_dir
foreach path [glob rtl/*.sv] {
  file copy $path $out_dir
}

# Reset of main_valid removed
set file [open rtl/$target]
set text [read $file]
close $file
set faulty [string map [list $with_reset $without_reset] $text]
set found [expr {([string length $text] - [string length $faulty]) / ([string length $with_reset] - [string length $without_reset])}]
if {$found != 1} {
  puts stderr "rtl/$target holds the reset of main_valid $found times, not once"
  exit 1
}
set file [open $out_dir/$target w]
puts -nonewline $file "// rtl/$target without the reset of main_valid, written by checks/faults/rtl_reset.tcl\n$faulty"
close $file
puts "FAULT $out_dir/$target: main_valid keeps no reset value, so every skid buffer starts with an unknown output valid"
