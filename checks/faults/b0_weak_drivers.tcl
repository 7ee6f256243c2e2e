# B0 readiness fault: weakest drivers on nets of six or more loads

source flow/settings.tcl
source flow/helpers.tcl
source checks/faults/reroute.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

set min_loads 6
set weak_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set weak_inverter [$db findMaster INVx1_ASAP7_75t_R]

start_reroute
set swapped 0
set nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)x([0-9]+)[a-z]*_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind size] || $size < 4} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL" || [$output_net getSigType] ne "SIGNAL" || [$output_net getITermCount] <= $min_loads} {
    continue
  }
  if {[$inst swapMaster [expr {$kind eq "BUF" ? $weak_buffer : $weak_inverter}]]} {
    incr swapped
    dict set nets [$output_net getName] $output_net
    dict set nets [[[$inst findITerm A] getNet] getName] [[$inst findITerm A] getNet]
  }
}
if {$swapped == 0} {
  error "no buffer or inverter to weaken in $::env(FAULT_SOURCE)"
}
finish_reroute [dict values $nets]

write_db $::env(FAULT_DB)
puts "FAULT $swapped buffers and inverters with $min_loads or more loads made BUFx2 or INVx1"
