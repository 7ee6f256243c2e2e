# Floorplan fault: lane 2's west context macro turned to R0

source flow/settings.tcl
source flow/helpers.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set name "g_lane\\\[2\\\].u_lane.u_context_store.u_lower.u_macro"
set macro [$block findInst $name]
if {$macro eq "NULL"} {
  error "no macro $name in $::env(FAULT_SOURCE)"
}
set old_orient [$macro getOrient]

# The box keeps its place, so that only the orientation differs.
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus $status

write_db $::env(FAULT_DB)
puts "FAULT [plain_name $macro] turned from $old_orient to [$macro getOrient] in place, its box at ([to_um $x] [to_um $y]) um"
