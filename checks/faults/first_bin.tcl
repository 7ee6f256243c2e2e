# Start of the B1 faults on FIRST_BIN's first flop

source flow/settings.tcl
source flow/helpers.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
  if {[string match {u_csr.first_bin\[*} [plain_name $inst]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no u_csr.first_bin flop in $::env(FAULT_SOURCE)"
}
