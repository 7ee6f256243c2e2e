# B0 frozen-item fault: bank 1 one site east on a copy of A0

source flow/settings.tcl
source flow/helpers.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set macro [$block findInst u_hub.u_bank1.u_ram]
if {$macro eq "NULL"} {
  error "no bank macro u_hub.u_bank1.u_ram in $::env(FAULT_SOURCE)"
}
set step [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$macro getLocation] x y

set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $step}] $y
$macro setPlacementStatus $status

write_db $::env(FAULT_DB)
puts "FAULT [plain_name $macro] moved [to_um $step] um east, from ([to_um $x] [to_um $y]) um"
