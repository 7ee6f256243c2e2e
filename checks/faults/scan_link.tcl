# Scan shift fault: a flop of chain 5 skips the one before it

source flow/settings.tcl
source flow/helpers.tcl
source flow/scan.tcl
source checks/faults/chains.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set chain 5
set position 100

# Link around the earlier flop
set flop [chain_flop $block $chain $position]
set earlier_net [[[chain_flop $block $chain [expr {$position - 1}]] findITerm SI] getNet]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect $earlier_net

write_db $::env(FAULT_DB)
puts "FAULT [plain_name $flop] (chain $chain, position $position) takes its scan input from [$earlier_net getName], past the flop before it"
