# Items of a layout database that B1's checks compare with B0's

source checks/session.tcl
source flow/scan.tcl

set dump_file $::env(ITEMS_DUMP)
set out [open $dump_file w]
puts $out "# Items of $check_db for the B1 checks, written by checks/b1_dump.tcl"

# Driver of a net as inst/pin, port:NAME or none
proc net_driver {net} {
  if {$net eq "NULL"} {
    return none
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  return none
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "none" : [plain_name $net]}]
}

# Source of a net behind buffers and inverters: port:NAME, tie:MASTER or inst:NAME, with :inverted
# after an odd number of inverters
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set origin [net_driver $net]
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      set origin tie:[$master getName]
      break
    }
    if {![is_buffer_or_inverter $master]} {
      set origin inst:[plain_name $inst]
      break
    }
    if {[string match *INV* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$depth == 32} {
    return deep
  }
  return [expr {$inverted ? "$origin:inverted" : $origin}]
}

# cells and their masters
set masters [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical_only $master]} {
    continue
  }
  puts $out [list cell [plain_name $inst] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  set wiring {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
      lappend wiring [[$iterm getMTerm] getName] [net_name [$iterm getNet]]
    }
  }
  puts $out [list wiring [plain_name $inst] $wiring]
  dict set masters [$master getName] [list [format %.6f [master_area $master]] [$master getType]]
  incr cells
}
dict for {name value} $masters {
  puts $out [list master $name {*}$value]
}

# registers, clock gates and scan inputs
set registers 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if {[is_flop $master]} {
    set net [[$inst findITerm CLK] getNet]
    puts $out [list register $name [net_name $net] [net_driver $net]]
    incr registers
    if {[is_scan_flop $master]} {
      set net [[$inst findITerm SI] getNet]
      puts $out [list scan $name [net_name $net] [net_driver $net]]
    }
  } elseif {[string match ICG* [$master getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    set enable_net [[$inst findITerm SE] getNet]
    puts $out [list gate $name [$master getName] [net_name $clock_net] [net_name $gated_net] \
      [net_name $enable_net] [net_source $enable_net]]
    incr gates
  }
}

# Clock trees, from the clock ports through buffers, inverters and clock gates. Every other input
# on a tree net is a sink.
set clock_ports {}
set queue {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend clock_ports [$bterm getName]
    lappend queue $net
  }
}
set seen [dict create]
set tree_cells 0
set sinks 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set output ""
    if {[is_buffer_or_inverter $master] && $pin eq "A"} {
      set output Y
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      set output GCLK
    }
    if {$output eq ""} {
      puts $out [list sink [plain_name $inst] $pin [net_name $net] [net_driver $net]]
      incr sinks
      continue
    }
    set next [[$inst findITerm $output] getNet]
    puts $out [list tree [plain_name $inst] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [net_name $net] [net_name $next]]
    incr tree_cells
    if {$next ne "NULL"} {
      lappend queue $next
    }
  }
}

# pins and their shapes
foreach bterm [$block getBTerms] {
  set shapes {}
  set status none
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts $out [list pin [$bterm getName] [$bterm getIoType] [net_name [$bterm getNet]] $status [lsort $shapes]]
}

close $out

figure items_cells $cells
figure items_registers $registers
figure items_clock_gates $gates
figure items_clock_tree_cells $tree_cells
figure items_clock_sinks $sinks
verdict items_dump [expr {$cells > 0 && $registers > 0 && $tree_cells > 0}] \
  "$cells cells, $registers registers, $gates clock gates, $tree_cells clock tree cells from [join $clock_ports " and "]\
  written to $dump_file"
