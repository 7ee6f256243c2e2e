# Hold-buffer fault: two BUFx24 ahead of every hold buffer

source flow/settings.tcl
source flow/helpers.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set extra_per_buffer 2
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]

set hold_buffers {}
set next_index 0
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> index]} {
    lappend hold_buffers $inst
    set next_index [expr {max($next_index, $index + 1)}]
  }
}
if {[llength $hold_buffers] == 0} {
  error "no hold buffers in $::env(FAULT_SOURCE)"
}

# Buffers between each hold buffer and its input net
set added 0
foreach hold $hold_buffers {
  for {set k 0} {$k < $extra_per_buffer} {incr k} {
    set input [$hold findITerm A]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $master hold$next_index]
    set buffer_net [odb::dbNet_create $block hold_net_$next_index]
    $buffer setLocation {*}[$hold getLocation]
    $buffer setPlacementStatus PLACED
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $input connect $buffer_net
    incr next_index
    incr added
  }
}

write_db $::env(FAULT_DB)
puts "FAULT $added BUFx24 hold buffers added, $extra_per_buffer in front of each of the [llength $hold_buffers] hold buffers"
