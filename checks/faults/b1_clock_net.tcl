# B1 clock fault: one of FIRST_BIN's flops on another leaf of the clock tree

source checks/faults/first_bin.tcl

set clock_pin [$flop findITerm CLK]
set old_net [$clock_pin getNet]

# Any other leaf net of the same clock
set new_net ""
foreach net [$block getNets] {
  if {$net ne $old_net && [$net getSigType] eq "CLOCK" && [string match clknet_leaf_*_clk [$net getName]]} {
    set new_net $net
    break
  }
}
if {$new_net eq ""} {
  error "no other clock leaf in $::env(FAULT_SOURCE)"
}
$clock_pin disconnect
$clock_pin connect $new_net

write_db $::env(FAULT_DB)
puts "FAULT [plain_name $flop] moved from clock net [$old_net getName] to [$new_net getName]"
