# Chain walk for the scan faults

# Flop at a chain position
proc chain_flop {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  while {1} {
    set next [chain_next_elements $net]
    if {[llength $next] != 1} {
      error "chain $chain breaks after $flops flops in $::env(FAULT_SOURCE)"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      error "chain $chain has only $flops flops"
    }
    if {$kind eq "latch"} {
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {$flops == $position} {
      return $object
    }
    set net [[$object findITerm QN] getNet]
    incr flops
  }
}
