# B0 ECO on the routed A0 database

source flow/settings.tcl
source flow/helpers.tcl
source eco/eco_procs.tcl
set_thread_count $thread_count

set a0_db $::env(A0_DB)
set b0_dir $::env(B0_DIR)
set report_dir $b0_dir/reports
file mkdir $report_dir

# ECO targets
# This session reads hold up to 7 ps better than sign-off near the limit (run 17, 6.96 ps at worst
# over the 1,002 endpoints within 20 ps), so hold is repaired to 7 ps.
set eco_hold_margin_ps 7
# On run 17 this session read every pin over 95 ps within 1.5 ps of sign-off, so slew is repaired to
# 5% (5.5 ps) under the limit. A wider margin did not converge, because the new buffers' nets across
# the banks detour on the routed database.
set eco_slew_margin_pct 5
# A last round makes the drivers of nets over 88% of the limit stronger, because sign-off read one
# pin 6.6 ps above this session's figure for it.
set eco_transition_limit_ps 110
set eco_upsize_share 0.88
set eco_cell_limit 2500
set eco_move_limit_pct 1.0

# A0 under B0's constraints
define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $a0_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]



# Worst setup, worst hold and slew misses
proc timing_summary {label} {
  set setup [expr {[sta::worst_slack -max] * 1.0}]
  set hold [expr {[sta::worst_slack -min] * 1.0}]
  with_test_mode_free {
    set slew_misses [sta::max_slew_violation_count]
  }
  puts [format "ECO %s: setup %+.2f ps at SS, hold %+.2f ps at FF, %d pins over the transition limit" \
    $label $setup $hold $slew_misses]
  return [list $setup $hold $slew_misses]
}



# A0 as read
read_extracted_wires $b0_dir/a0.spef
lassign [timing_summary "A0 under B0's constraints"] a0_setup a0_hold a0_slew_misses
with_test_mode_free {
  report_check_types -max_slew -violators > $report_dir/a0_slew.rpt
}
report_checks -path_delay min -group_path_count 20 -format full -fields {slew cap fanout} > $report_dir/a0_hold.rpt

set a0_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set a0_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set a0_nets [dict create]
foreach net [signal_nets $block] {
  dict set a0_nets [$net getName] [net_record $net]
}

# Drivers near the limit go two sizes up. Clock nets are left alone, because the tree is frozen.
proc stronger_master {master} {
  if {![regexp {^(BUF|INV)x([0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind size flavour]} {
    return ""
  }
  set ladder [dict get {BUF {2 3 4 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}} $kind]
  set index [lsearch -exact $ladder $size]
  if {$index < 0 || $index + 2 >= [llength $ladder]} {
    return ""
  }
  return "${kind}x[lindex $ladder [expr {$index + 2}]]_$flavour"
}

proc upsize_near_limit {limit_ps share} {
  set_max_transition [expr {$limit_ps * $share}] [current_design]
  with_test_mode_free {
    with_output_to_variable text {report_check_types -max_slew -violators}
  }
  set_max_transition $limit_ps [current_design]
  set done [dict create]
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] == 0} {
      continue
    }
    set net [get_nets -of_objects $pins]
    if {[string match clknet* [get_full_name $net]]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {[dict exists $done $cell_name] || [string match clkbuf* $cell_name]} {
        continue
      }
      dict set done $cell_name 1
      set stronger [stronger_master [get_property $cell ref_name]]
      if {$stronger ne ""} {
        replace_cell $cell $stronger
        incr count
      }
    }
  }
  return $count
}

# Repair rounds
# Detailed routes can come out longer than the repair's estimates, so another round follows while
# a pin is over the limit.
set eco_rounds 4
set rerouted 0
set upsize_round 0
for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
  set round_masters [dict create]
  foreach inst [$block getInsts] {
    dict set round_masters [$inst getName] [[$inst getMaster] getName]
  }
  set round_nets [dict create]
  foreach net [signal_nets $block] {
    dict set round_nets [$net getName] [net_record $net]
  }

  # Repair without fill
  remove_fillers
  global_route -start_incremental
  if {$upsize_round} {
    set upsized [upsize_near_limit $eco_transition_limit_ps $eco_upsize_share]
    puts "ECO round $round: $upsized drivers of nets near the transition limit made stronger"
  } else {
    # Slew is repaired again after hold, whose repair may downsize a driver.
    with_test_mode_free {
      repair_design -slew_margin $eco_slew_margin_pct
    }
    repair_timing -hold -hold_margin $eco_hold_margin_ps
    with_test_mode_free {
      repair_design -slew_margin $eco_slew_margin_pct
    }
    if {[sta::worst_slack -max] < 0} {
      repair_timing -setup -setup_margin 0
    }
  }

  # Placement of new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_masters $name] && [dict get $round_masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Routes of changed nets
  set round_rerouted 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    # The repair may have taken the wires off a net whose pins stayed.
    set has_wire [expr {[$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2}]
    if {$has_wire && [dict exists $round_nets $name] && [dict get $round_nets $name] eq [net_record $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr round_rerouted
  }
  incr rerouted $round_rerouted
  global_route -end_incremental -congestion_report_file $report_dir/b0_congestion_$round.rpt
  if {$round_rerouted > 0} {
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $report_dir/b0_route_drc_$round.rpt -droute_end_iter $route_iterations \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  }
  filler_placement $filler_cells
  global_connect

  # Timing on the new routes
  read_extracted_wires $b0_dir/b0.spef
  lassign [timing_summary "round $round, $round_rerouted nets routed again"] round_setup round_hold round_slew_misses
  if {$upsize_round} {
    break
  }
  if {$round_rerouted == 0 || ($round_slew_misses == 0 && $round_hold >= 0)} {
    set upsize_round 1
  }
}
check_placement -verbose

# Changes against A0
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $a0_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $a0_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $a0_cells] {
  if {![dict exists $present $name]} {
    incr removed
  }
}

# Database, DEF and netlist
write_db $b0_dir/6_b0.odb
write_def $b0_dir/6_b0.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $b0_dir/6_b0.v

# B0 as written
lassign [timing_summary "B0"] b0_setup b0_hold b0_slew_misses
with_test_mode_free {
  report_check_types -max_slew -violators > $report_dir/b0_slew.rpt
}
report_checks -path_delay max -group_path_count 20 -format full -fields {slew cap fanout} > $report_dir/b0_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full -fields {slew cap fanout} > $report_dir/b0_hold.rpt

# Summary
set a0_count [dict size $a0_cells]
set move_limit [expr {int($a0_count * $eco_move_limit_pct / 100.0)}]
set out [open $b0_dir/eco_summary.txt w]
puts $out "# B0 ECO summary written by eco/b0.tcl: figure, value"
foreach {figure value} [list \
    a0_cells $a0_count cells_added $added cells_resized $resized cells_removed $removed cells_moved $moved \
    nets_rerouted $rerouted a0_setup_ps $a0_setup a0_hold_ps $a0_hold a0_slew_misses $a0_slew_misses \
    b0_setup_ps $b0_setup b0_hold_ps $b0_hold b0_slew_misses $b0_slew_misses] {
  puts $out "$figure $value"
}
close $out
puts "ECO cells: $added added, $resized resized, $removed removed, $moved moved, $rerouted nets routed again"

# Budget and timing
set failures {}
if {$added + $resized > $eco_cell_limit} {
  lappend failures "[expr {$added + $resized}] cells added or resized, over $eco_cell_limit"
}
if {$moved > $move_limit} {
  lappend failures "$moved cells moved, over $move_limit ($eco_move_limit_pct% of $a0_count)"
}
if {$b0_setup < 0} {
  lappend failures [format "setup %.2f ps at SS" $b0_setup]
}
if {[llength $failures] > 0} {
  error "B0 ECO out of bounds: [join $failures {; }]"
}
if {$b0_slew_misses > 0 || $b0_hold < 0} {
  puts [format "ECO left %d pins over the transition limit and hold at %+.2f ps: see %s" \
    $b0_slew_misses $b0_hold $report_dir/b0_slew.rpt]
}
