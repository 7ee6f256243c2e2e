# Scan: flop swap after the floorplan, chain stitching after the first global placement

# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN, in the same Vt; other flops have no twin
proc scan_twin_name {master_name} {
  if {[regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin]} {
    return $twin
  }
  if {[regsub {^DFFLQN(x[0-9]+)_} $master_name {SDFL\1_} twin]} {
    return $twin
  }
  return ""
}

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc swap_scan_flops {block scan_enable_net} {
  set db [ord::get_db]
  set swapped 0
  set failed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [is_scan_flop $master]} {
      continue
    }
    set twin [$db findMaster [scan_twin_name [$master getName]]]
    if {$twin eq "NULL" || $twin eq ""} {
      lappend failed "[$inst getName] ([$master getName])"
      continue
    }

    # Rebuild the flop as its twin, keeping name and nets
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
  }
  if {[llength $failed] > 0} {
    error "[llength $failed] flops have no scan twin, such as [lindex $failed 0]"
  }
  return $swapped
}

# The clock port behind a clock pin, through gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer_or_inverter [$inst getMaster]]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Driver of a net, looking back through buffers and inverters
proc source_instance {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return "NULL"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![is_buffer_or_inverter [$inst getMaster]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# First stages of synchronizers: by name (the reset synchronizers and the first register of
# sync_bit), and any register whose D cone, a few gates deep, starts in the other clock
proc is_sync_first_stage {inst clock_of} {
  set name [plain_name $inst]
  if {[has_prefix $name $::reset_sync_prefixes]} {
    return 1
  }
  foreach pattern $::sync_first_stage_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  set clock [dict get $clock_of [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $clock_of [$source getName]]} {
        if {[dict get $clock_of [$source getName]] ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next_nets [$iterm getNet]
        }
      }
    }
    set nets $next_nets
  }
  return 0
}

# Hilbert index of a point on a 2^order grid, to order flops along a compact path
proc hilbert_index {order x y} {
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc order_by_location {block insts} {
  set die [$block getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set order 10
  set cells [expr {1 << $order}]
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set gx [expr {min($cells - 1, int(double($x - [$die xMin]) / $span * $cells))}]
    set gy [expr {min($cells - 1, int(double($y - [$die yMin]) / $span * $cells))}]
    lappend keyed [list [hilbert_index $order $gx $gy] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# New scan cells start where their driver stands; placement moves them on
proc place_beside {inst neighbour} {
  set box [$neighbour getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name $inst]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch every scan flop into balanced chains, scan_in[k] to scan_out[k].
# The ring_clk flops go last in the global order, so no chain passes from
# ring_clk back to clk unless the order is changed; such a step gets a lockup latch.
proc stitch_scan_chains {block chain_count order_file} {
  set db [ord::get_db]
  set clock_of {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      dict set clock_of [$inst getName] [clock_root [$inst findITerm CLK]]
      lappend flops $inst
    }
  }
  set groups {}
  foreach inst $flops {
    dict lappend groups [dict get $clock_of [$inst getName]] $inst
  }
  set clocks [dict keys $groups]
  if {[lsearch $clocks ""] >= 0} {
    error "[llength [dict get $groups {}]] scan flops have no clock port behind them"
  }
  if {[lsearch $clocks clk] < 0} {
    error "no scan flop is clocked by clk"
  }

  # clk flops first, then the other clocks, each along a Hilbert path
  set ordered [order_by_location $block [dict get $groups clk]]
  foreach clock [lsort $clocks] {
    if {$clock ne "clk"} {
      set ordered [concat $ordered [order_by_location $block [dict get $groups $clock]]]
    }
  }

  # Cut into chains whose lengths differ by one at most
  set total [llength $ordered]
  set chains {}
  set start 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$total / $chain_count + ($k < $total % $chain_count)}]
    lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
  }

  # No chain ends on a synchronizer's first stage: the last plain flop moves to the end
  set fixed_chains {}
  foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![is_sync_first_stage [lindex $chain $i] $clock_of]} {
        break
      }
    }
    if {$i < 0} {
      error "a chain holds only synchronizer first stages"
    }
    if {$i != $last} {
      set plain [lindex $chain $i]
      set chain [lreplace $chain $i $i]
      lappend chain $plain
    }
    lappend fixed_chains $chain
  }

  # Chains are numbered west to east, as the scan pins stand on the south edge
  set keyed {}
  foreach chain $fixed_chains {
    set sum 0
    foreach inst $chain {
      incr sum [lindex [inst_center $inst] 0]
    }
    lappend keyed [list [expr {$sum / [llength $chain]}] $chain]
  }
  set fixed_chains {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend fixed_chains [lindex $item 1]
  }

  set latch_master [$db findMaster $::lockup_latch]
  set buffer_master [$db findMaster $::scan_port_buffer]
  set latches 0
  set out [open $order_file w]
  puts $out "# Scan order written by flow/scan.tcl: chain, position, clock, instance"
  for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $fixed_chains $k]
    set previous_net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set previous_clock ""
    set previous_inst ""
    set position 0
    foreach inst $chain {
      set clock [dict get $clock_of [$inst getName]]
      if {$previous_clock ne "" && $previous_clock ne "clk" && $clock eq "clk"} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${k}_$position"]
        place_beside $latch $previous_inst
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set previous_net [output_net $block $latch Q]
        puts $out "$k $position $previous_clock [$latch getName]"
        incr latches
      }
      [$inst findITerm SI] connect $previous_net
      puts $out "$k $position $clock [plain_name $inst]"
      set previous_net [output_net $block $inst QN]
      set previous_clock $clock
      set previous_inst $inst
      incr position
    }

    # The port was tied low until now: its tie cell goes, or the port leaves a shared net
    set port [$block findBTerm "scan_out\[$k\]"]
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [$port_net getITermCount] == 1 && [$port_net getBTermCount] == 1} {
      odb::dbInst_destroy [$driver getInst]
    } elseif {[$port_net getITermCount] > 0 || [$port_net getBTermCount] > 1} {
      $port disconnect
      set port_net [odb::dbNet_create $block "scan_out_net_$k"]
      $port connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    place_beside $buffer $previous_inst
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
  }
  close $out
  return [list $total $latches]
}
