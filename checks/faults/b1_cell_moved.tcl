# B1 cell count fault: one of FIRST_BIN's flops one site east

source checks/faults/first_bin.tcl

set step [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + $step}] $y

write_db $::env(FAULT_DB)
puts "FAULT [plain_name $flop] moved [to_um $step] um east, from ([to_um $x] [to_um $y]) um"
