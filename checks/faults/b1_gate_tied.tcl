# B1 clock gate fault: one clock gate's test enable tied low

source flow/settings.tcl
source flow/helpers.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate in $::env(FAULT_SOURCE)"
}

# A tie cell on the gate's own place, as synthesis leaves an inferred gate
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] fault_gate_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set tie_net [odb::dbNet_create $block fault_gate_tie_net]
[$tie findITerm L] connect $tie_net
set enable [$gate findITerm SE]
set old_net [$enable getNet]
$enable disconnect
$enable connect $tie_net

write_db $::env(FAULT_DB)
puts "FAULT test enable of [plain_name $gate] taken off [$old_net getName] and tied low"
