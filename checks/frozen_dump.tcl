# Items that the B0 ECO must keep

source checks/session.tcl
source flow/scan.tcl

set dump_file $::env(FROZEN_DUMP)
set out [open $dump_file w]
puts $out "# Frozen items of $check_db, written by checks/frozen_dump.tcl"

# macros
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [plain_name $inst] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    incr macros
  }
}

# scan chains
set flops 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set position 0
  while {1} {
    set next [chain_next_elements $net]
    if {[llength $next] != 1} {
      verdict frozen_dump 0 "chain $k breaks after $position elements"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      break
    }
    puts $out "chain $k $position $kind [plain_name $object]"
    incr position
    set net [[$object findITerm [expr {$kind eq "latch" ? "Q" : "QN"}]] getNet]
    if {$kind eq "flop"} {
      incr flops
    }
  }
}

# cells, fill and taps aside
set cells 0
foreach inst [$block getInsts] {
  if {![is_physical_only [$inst getMaster]]} {
    puts $out "cell [plain_name $inst] [[$inst getMaster] getName] [join [$inst getLocation]]"
    incr cells
  }
}
close $out

figure frozen_macros $macros
figure frozen_scan_flops $flops
figure frozen_cells $cells
verdict frozen_dump [expr {$macros > 0 && $flops > 0}] "$macros macros, $flops scan flops in $scan_chain_count chains, $cells cells written to $dump_file"
