# B1 cell count fault: 301 inverters and buffers of B1 one size stronger

source flow/settings.tcl
source flow/helpers.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

set count 301

# Same flavour, next drive strength, clock trees and spares left alone
set resized 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match spare_* $name] || [string match clk* $name]} {
    continue
  }
  if {![regexp {^(INV|BUF)x([0-9]+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind size flavour]} {
    continue
  }
  set stronger [$db findMaster ${kind}x[expr {$size + 1}]_$flavour]
  if {$stronger eq "NULL" || ![$inst swapMaster $stronger]} {
    continue
  }
  if {[incr resized] == $count} {
    break
  }
}
if {$resized < $count} {
  error "only $resized of $count cells could be resized in $::env(FAULT_SOURCE)"
}

write_db $::env(FAULT_DB)
puts "FAULT $resized inverters and buffers made one size stronger in place"
