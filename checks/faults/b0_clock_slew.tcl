# B0 readiness fault: the clock buffer with the most loads becomes a BUFx2

source flow/settings.tcl
source flow/helpers.tcl
source checks/faults/reroute.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set weak_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set buffer ""
set most_loads 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [$net getITermCount] > $most_loads} {
    set buffer [$driver getInst]
    set most_loads [$net getITermCount]
  }
}
if {$buffer eq ""} {
  error "no clock buffer in $::env(FAULT_SOURCE)"
}
set old_master [[$buffer getMaster] getName]

start_reroute
if {![$buffer swapMaster $weak_master]} {
  error "[$buffer getName] can't take [$weak_master getName]"
}
finish_reroute [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]]

write_db $::env(FAULT_DB)
puts "FAULT clock buffer [plain_name $buffer] ($old_master, [expr {$most_loads - 1}] loads on [[[$buffer findITerm Y] getNet] getName]) made a BUFx2"
