# Clock target fault: one leaf's registers on the clk port net

source flow/settings.tcl
source flow/helpers.tcl
source checks/faults/reroute.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set port_net [[$block findBTerm clk] getNet]

# First buffered leaf of registers only
set leaf ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $port_net} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set registers 0
  foreach iterm $sinks {
    incr registers [is_flop [[$iterm getInst] getMaster]]
  }
  if {[llength $sinks] > 1 && $registers == [llength $sinks]} {
    set leaf $net
    break
  }
}
if {$leaf eq ""} {
  error "no leaf of registers alone in $::env(FAULT_SOURCE)"
}

start_reroute
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $port_net
}
finish_reroute [list $leaf $port_net]

write_db $::env(FAULT_DB)
puts "FAULT [llength $sinks] registers of leaf [$leaf getName] moved onto the port net [$port_net getName]"
