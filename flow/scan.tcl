# Scan flops and chains

# Scan twin of a flop (DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN)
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

# Flop swap after the floorplan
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

    # Twin with the same name and nets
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

# Inferred clock gates come with their test enable tied low and would stop their registers while
# shifting, so the enable goes to scan_en as the flops' does.
proc connect_gate_test_enables {block scan_enable_net} {
  set connected 0
  set tie_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set source [source_instance $net]
      if {$source eq "NULL" || [[$source getMaster] getType] ne "CORE_TIELOW"} {
        continue
      }
      $iterm disconnect
      lappend tie_nets $net
    }
    $iterm connect $scan_enable_net
    incr connected
  }

  # Unloaded tie cells
  foreach net [lsort -unique $tie_nets] {
    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      odb::dbInst_destroy [[$net getFirstOutput] getInst]
      odb::dbNet_destroy $net
    }
  }
  return $connected
}

# Clock port behind a clock pin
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

# Driver behind buffers and inverters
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

# Synchronizer first stage, by name or by a D cone from another clock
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

# Hilbert index on a 2^order grid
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

proc location_key {block inst} {
  set die [$block getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set order 10
  set cells [expr {1 << $order}]
  lassign [inst_center $inst] x y
  set gx [expr {min($cells - 1, int(double($x - [$die xMin]) / $span * $cells))}]
  set gy [expr {min($cells - 1, int(double($y - [$die yMin]) / $span * $cells))}]
  return [hilbert_index $order $gx $gy]
}

proc order_by_location {block insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [location_key $block $inst] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# New scan cells start at their driver
proc place_beside {inst neighbour} {
  set box [$neighbour getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Output net of a pin, made if open
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name $inst]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Chain stitching after the first placement
# The ring_clk flops go last, so no chain passes from ring_clk back to clk. Should the order change,
# such a step gets a lockup latch.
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

  # clk flops first, each clock along a Hilbert path
  set ordered [order_by_location $block [dict get $groups clk]]
  foreach clock [lsort $clocks] {
    if {$clock ne "clk"} {
      set ordered [concat $ordered [order_by_location $block [dict get $groups $clock]]]
    }
  }

  # Balanced chains
  set total [llength $ordered]
  set chains {}
  set start 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$total / $chain_count + ($k < $total % $chain_count)}]
    lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
  }

  # No synchronizer first stage at a chain's end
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

  # Chains numbered west to east, like their pins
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

    # The port was tied low until now, so its tie cell goes or the port leaves the shared net.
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

# Median split of {x y payload} items into groups of at most size
proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

# Loads behind a net's repeaters, each with its inversion, the repeaters removed
proc dissolve_repeaters {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer_or_inverter [$inst getMaster]]} {
      lappend loads [list $iterm $inverted]
      continue
    }
    set below [[$inst findITerm Y] getNet]
    set below_inverted [expr {[string match *INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
    lappend loads {*}[dissolve_repeaters $below $below_inverted]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
  }
  return $loads
}

# Buffer tree by location, as {levels buffers}
proc build_fanout_tree {block net master_name inverter_name leaf_fanout branch_fanout prefix} {
  set master [[ord::get_db] findMaster $master_name]
  set items {}
  set inverted_loads {}
  foreach load [dissolve_repeaters $net] {
    lassign $load iterm inverted
    if {$inverted} {
      lappend inverted_loads $iterm
    } else {
      if {[$iterm getNet] ne $net} {
        $iterm connect $net
      }
      lappend items [list {*}[inst_center [$iterm getInst]] $iterm]
    }
  }

  # One inverter for the inverted loads
  if {[llength $inverted_loads] > 0} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_name] "${prefix}_inverter"]
    place_beside $inverter [[lindex $inverted_loads 0] getInst]
    set inverted_net [odb::dbNet_create $block "${prefix}_inverted"]
    [$inverter findITerm Y] connect $inverted_net
    foreach iterm $inverted_loads {
      $iterm connect $inverted_net
    }
    [$inverter findITerm A] connect $net
    lappend items [list {*}[inst_center $inverter] [$inverter findITerm A]]
  }
  set fanout $leaf_fanout
  set level 0
  set buffers 0
  while {[llength $items] > 1} {
    set next_items {}
    foreach group [split_by_location $items $fanout] {
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      set buffer [odb::dbInst_create $block $master "${prefix}_${level}_$buffers"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block "${prefix}_net_${level}_$buffers"]
      [$buffer findITerm Y] connect $group_net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $net
      lappend next_items [list $x $y [$buffer findITerm A]]
      incr buffers
    }
    set items $next_items
    set fanout $branch_fanout
    incr level
  }
  return [list $level $buffers]
}

# Next chain elements after a net, each {kind object iterm}
proc chain_next_elements {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop [$inst getMaster]] && $pin eq "SI"} {
      lappend found [list flop $inst $iterm]
    } elseif {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
      lappend found [list latch $inst $iterm]
    } elseif {[is_buffer_or_inverter [$inst getMaster]]} {
      foreach item [chain_next_elements [[$inst findITerm Y] getNet]] {
        lappend found [lreplace $item 2 2 $iterm]
      }
    }
  }
  return $found
}

# Input pin of the repeater that starts the scan output's own path. A repeater on the last flop's
# output that also drives logic is not part of that path, because moving it would move the logic
# to another flop.
proc scan_exit_iterm {block k last_net} {
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set net $port_net
  set own ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer_or_inverter [[$driver getInst] getMaster]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set own $input
    set above [$input getNet]
    set loads [expr {[$above getITermCount] - 1 + [$above getBTermCount]}]
    if {$above eq $last_net || $loads != 1} {
      break
    }
    set net $above
  }
  if {$own eq ""} {
    error "scan_out\[$k\] is not driven through a buffer"
  }
  if {[$own getNet] eq $last_net} {
    return $own
  }

  # The port's own path starts behind a repeater that logic shares. It is cut there and joined to
  # the last flop's output, through an inverter where the shared part inverts.
  set inverted 0
  set net [$own getNet]
  while {$net ne $last_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer_or_inverter [[$driver getInst] getMaster]]} {
      error "scan_out\[$k\] is not reached from the last flop through repeaters"
    }
    if {[string match *INV* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $own disconnect
  if {!$inverted} {
    $own connect $last_net
    return $own
  }
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_enable_inverter] "scan_exit_inverter_$k"]
  place_beside $inverter [$own getInst]
  set inverted_net [odb::dbNet_create $block "scan_exit_inverted_$k"]
  [$inverter findITerm Y] connect $inverted_net
  $own connect $inverted_net
  [$inverter findITerm A] connect $last_net
  return [$inverter findITerm A]
}

# Chain reorder after the clock tree
# Flops follow their leaf clock nets, so most shift steps stay on one leaf and need no hold buffer.
# A chain keeps its flops, ends and clock order, and one with a lockup latch stays as it is.
proc reorder_scan_chains {block chain_count order_file} {
  set clock_of {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      dict set clock_of [$inst getName] [clock_root [$inst findITerm CLK]]
    }
  }
  set out [open $order_file w]
  puts $out "# Scan order written by flow/scan.tcl after the clock tree: chain, position, clock, instance"
  set kept 0
  set leaves [dict create]
  for {set k 0} {$k < $chain_count} {incr k} {
    set first_net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set net $first_net
    set flops {}
    set has_latch 0
    while {1} {
      set next [chain_next_elements $net]
      if {[llength $next] != 1} {
        error "chain $k breaks after [llength $flops] flops"
      }
      lassign [lindex $next 0] kind object iterm
      if {$kind eq "port"} {
        break
      }
      if {$kind eq "latch"} {
        set has_latch 1
        set net [[$object findITerm Q] getNet]
        continue
      }
      if {[llength $flops] == 0} {
        set first_net [[$object findITerm SI] getNet]
      }
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    set exit_iterm [scan_exit_iterm $block $k $net]

    if {!$has_latch} {
      # Each clock's run in leaf order, then by place
      set ordered {}
      set run {}
      set run_clock ""
      foreach inst [concat $flops [list ""]] {
        set clock [expr {$inst eq "" ? "" : [dict get $clock_of [$inst getName]]}]
        if {$clock ne $run_clock && [llength $run] > 0} {
          set keyed {}
          foreach flop $run {
            set leaf [[$flop findITerm CLK] getNet]
            if {![dict exists $leaves [$leaf getName]]} {
              dict set leaves [$leaf getName] [location_key $block [[$leaf getFirstOutput] getInst]]
            }
            lappend keyed [list [dict get $leaves [$leaf getName]] [$leaf getName] [location_key $block $flop] $flop]
          }
          foreach item [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {
            lappend ordered [lindex $item 3]
          }
          set run {}
        }
        lappend run $inst
        set run_clock $clock
      }

      # No chain ends on a synchronizer's first stage
      for {set i [expr {[llength $ordered] - 1}]} {$i >= 0} {incr i -1} {
        if {![is_sync_first_stage [lindex $ordered $i] $clock_of]} {
          break
        }
      }
      if {$i != [llength $ordered] - 1} {
        set plain [lindex $ordered $i]
        set ordered [concat [lreplace $ordered $i $i] [list $plain]]
      }

      foreach inst $ordered {
        [$inst findITerm SI] disconnect
      }
      $exit_iterm disconnect
      set previous_net $first_net
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
      }
      $exit_iterm connect $previous_net
      set flops $ordered
    } else {
      incr kept
    }
    set position 0
    foreach inst $flops {
      puts $out "$k $position [dict get $clock_of [$inst getName]] [plain_name $inst]"
      incr position
    }
  }
  close $out

  # Buffers left without loads
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_buffer_or_inverter [$inst getMaster]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([$output getITermCount] == 1 && [$output getBTermCount] == 0)} {
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  return [list $kept $removed]
}
