# Netlist and chain lengths for the scan shift run

source checks/session.tcl
source flow/scan.tcl

set order_file $::env(SCAN_ORDER)
set netlist_file $check_dir/scan/netlist.v
set lengths_file $check_dir/scan/chain_lengths.hex

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    dict set scan_flops [plain_name $inst] 0
  }
}

# Order file against the database
if {![file exists $order_file]} {
  verdict scan_netlist 0 "$order_file is missing"
}
set file [open $order_file]
set lines [split [string trim [read $file]] \n]
close $file
set lengths [lrepeat $scan_chain_count 0]
foreach line $lines {
  if {[string match #* $line]} {
    continue
  }
  if {![regexp {^([0-9]+) ([0-9]+) (\S+) (\S+)$} $line -> chain position clock name] || $chain >= $scan_chain_count} {
    verdict scan_netlist 0 "unreadable line in $order_file: $line"
  }
  if {[string match scan_lockup_* $name]} {
    continue
  }
  if {![dict exists $scan_flops $name]} {
    verdict scan_netlist 0 "$order_file names $name, which is no scan flop of $check_db"
  }
  if {[dict get $scan_flops $name]} {
    verdict scan_netlist 0 "$order_file names $name twice"
  }
  dict set scan_flops $name 1
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
set missing [dict keys [dict filter $scan_flops value 0]]
if {[llength $missing] > 0} {
  verdict scan_netlist 0 "$order_file leaves out [llength $missing] scan flops, such as [lindex $missing 0]"
}

# Chain lengths and netlist
file mkdir $check_dir/scan
set out [open $lengths_file w]
puts $out "// Scan chain lengths written by checks/scan_netlist.tcl from $order_file"
foreach length $lengths {
  puts $out [format %x $length]
}
close $out
write_verilog -remove_cells [concat $filler_cells $tap_cell] $netlist_file

# Clock gates with a tied test enable
set tied_gates 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    incr tied_gates
  }
}

figure scan_flops [dict size $scan_flops]
figure clock_gates_test_enable_tied $tied_gates
figure scan_chain_length_min [tcl::mathfunc::min {*}$lengths]
figure scan_chain_length_max [tcl::mathfunc::max {*}$lengths]
verdict scan_netlist 1 "$netlist_file written, [llength $lengths] chains of $order_file"
