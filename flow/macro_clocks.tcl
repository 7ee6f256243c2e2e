# Macro clock buffers

proc pin_arrival {iterm} {
  return [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Uninverted, ungated nets of a clock tree
proc plain_clock_nets {block port} {
  set found {}
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net inverted
    if {!$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer_or_inverter [$inst getMaster]]} {
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend nets [list $below [expr {[string match *INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $found
}

# Mean SS clock arrival of a unit's registers
proc register_arrival {block prefix} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && [has_prefix [plain_name $inst] [list $prefix]]} {
      set total [expr {$total + [pin_arrival [$inst findITerm CLK]]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers start with $prefix"
  }
  return [expr {$total / $count}]
}

proc unit_prefix_of_macro {inst} {
  if {[regexp {^(g_lane\[[0-9]+\]\.)} [plain_name $inst] -> prefix]} {
    return $prefix
  }
  return $::unit_prefix(hub)
}

# Nearest sink, as {distance_um iterm}
proc nearest_sink {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_center [$iterm getInst]] sink_x sink_y
    set distance [to_um [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $iterm]
    }
  }
  return $best
}

# Candidate nets and arrival targets, read before any macro buffer loads the tree
set clock_root_net [[$block findBTerm clk] getNet]
set candidate_nets [lsearch -all -inline -not -exact [plain_clock_nets $block clk] $clock_root_net]
set macro_targets [dict create]
set unit_arrivals [dict create]
dict for {inst iterms} $macro_clock_iterms {
  set prefix [unit_prefix_of_macro $inst]
  if {![dict exists $unit_arrivals $prefix]} {
    dict set unit_arrivals $prefix [register_arrival $block $prefix]
  }
  dict set macro_targets $inst [expr {[dict get $unit_arrivals $prefix] - $macro_clock_lead}]
}

# Lead of a macro over its unit at SS
proc macro_lead {inst} {
  set arrival [pin_arrival [lindex [dict get $::macro_clock_iterms $inst] 0]]
  return [expr {[dict get $::macro_targets $inst] + $::macro_clock_lead - $arrival}]
}

# Nets in reach, ranked by arrival
proc ranked_nets {buffer nets arrival_wanted reach} {
  lassign [inst_center $buffer] x y
  set ranked {}
  foreach net $nets {
    lassign [nearest_sink $net $x $y] distance sink
    if {$sink ne "" && $distance <= $reach} {
      lappend ranked [list [expr {abs([pin_arrival $sink] - $arrival_wanted)}] $net]
    }
  }
  return [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
}

# Worst SS slew at a net's sinks
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] slew_max])}]
    }
  }
  return $worst
}

proc hang_buffer {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# One buffer per macro, just past its pin halo
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers [dict create]
dict for {inst iterms} $macro_clock_iterms {
  lassign [[lindex $iterms 0] getAvgXY] ok pin_x pin_y
  set macro_box [$inst getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set halo [expr {[[$inst getMaster] getName] eq $bank_macro ? $bank_pin_halo : $context_pin_halo}]
  set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_[dict size $macro_buffers]"]
  $buffer setLocation [expr {$pin_x + $side * [to_dbu [expr {$halo + 1.0}]]}] $pin_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block "macro_clock_[dict size $macro_buffers]"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $iterms {
    $iterm connect $macro_net
  }
  dict set macro_buffers $inst $buffer

  # Trials on the best-ranked nets, the second round with the buffer delay timed in the first.
  # Every trial checks the slew, because the tree is not repaired after this and a long wire to
  # a weak trunk buffer would keep its slew.
  set delay $macro_clock_buffer_delay
  set best {}
  set tried {}
  foreach round {1 2} {
    set wanted [expr {[dict get $macro_targets $inst] - $delay}]
    foreach net [lrange [ranked_nets $buffer $candidate_nets $wanted $macro_clock_reach] 0 [expr {$macro_clock_trials - 1}]] {
      if {[lsearch -exact $tried $net] >= 0} {
        continue
      }
      lappend tried $net
      hang_buffer $buffer $net
      estimate_parasitics -placement
      set miss [expr {abs([macro_lead $inst] - $macro_clock_lead)}]
      if {[net_slew $net] > $macro_clock_max_slew} {
        continue
      }
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net]
      }
    }
    if {$best eq ""} {
      error "no clock net within $macro_clock_reach um of [plain_name $inst] takes its buffer under $macro_clock_max_slew ps"
    }
    hang_buffer $buffer [lindex $best 1]
    estimate_parasitics -placement
    set delay [expr {[pin_arrival [lindex $iterms 0]] - [pin_arrival [$buffer findITerm A]]}]
  }
}
estimate_parasitics -placement

# Report
dict for {inst buffer} $macro_buffers {
  puts [format "Macro clock: %-44s on %-28s lead %5.1f ps at SS" [plain_name $inst] \
    [[[$buffer findITerm A] getNet] getName] [macro_lead $inst]]
}
