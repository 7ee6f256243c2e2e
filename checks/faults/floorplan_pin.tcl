# Floorplan fault: the pin of cod_tvalid on the west edge

source flow/settings.tcl
source flow/helpers.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]

set port [$block findBTerm cod_tvalid]
set old_pin [lindex [$port getBPins] 0]
set box [lindex [$old_pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set y1 [$box yMin]
set y2 [$box yMax]
set status [$old_pin getPlacementStatus]

odb::dbBPin_destroy $old_pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [$die xMin] $y1 [expr {[$die xMin] + $width}] $y2
$pin setPlacementStatus $status

write_db $::env(FAULT_DB)
puts "FAULT pin cod_tvalid moved to the west edge on [$layer getName] at y [to_um $y1] um"
