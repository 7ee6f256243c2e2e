# Scan shift fault: chains 5 and 6 cross at position 100

source flow/settings.tcl
source flow/helpers.tcl
source flow/scan.tcl
source checks/faults/chains.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set position 100

# Both flops stand at the same position, so both chains keep their length.
set first [chain_flop $block 5 $position]
set second [chain_flop $block 6 $position]
set first_input [$first findITerm SI]
set second_input [$second findITerm SI]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net

write_db $::env(FAULT_DB)
puts "FAULT [plain_name $first] (chain 5) and [plain_name $second] (chain 6), both at position $position, swap their scan inputs"
