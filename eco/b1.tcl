# B1 ECO on the routed B0 database

source flow/settings.tcl
source flow/helpers.tcl
source eco/eco_procs.tcl
source flow/scan.tcl
set_thread_count $thread_count

set b0_db $::env(B0_DB)
set b1_dir $::env(B1_DIR)
set patch_dir $::env(B1_PATCH)
set report_dir $b1_dir/reports
file mkdir $report_dir

# ECO targets
# Hold is repaired 11 ps over the uncertainty, as on the compact, and on the changed nets only. B0's
# own paths keep B0's repair to 7 ps, which left 13 of its endpoints under 11 ps as this session
# reads them.
set eco_hold_margin_ps 11
set eco_slew_margin_pct 5
set eco_cell_limit 300
set eco_move_limit 0
set eco_rounds 4
set isolation_buffer BUFx2_ASAP7_75t_R

# Spare gates
# The most used cell of each kind in B0, all RVT like most of the design. An OAI22 covers an OAI21
# with one input held low.
set spare_flavour _ASAP7_75t_R
set spare_kinds {INVx1 INVx2 NAND2x1 NOR2x1 AOI21x1 OAI22x1 BUFx2}
# Inputs are tied low. At SS, where sign-off judges power, a group then leaks 7.1 nW against 12.2 nW
# with its inputs high (the kit's RVT leakage states), and B0's own tie cells are TIELO too.
set spare_tie TIELOx1
set spare_pitch 20.0
set spare_reach 20.0
set spare_units {lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7 parser csr}

# B0 under its own constraints
define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $b0_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

proc is_spare {name} {
  return [string match spare_* $name]
}

proc is_fill {inst} {
  return [[$inst getMaster] isFiller]
}

proc cell_record {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc net_records {block} {
  set nets [dict create]
  foreach net [signal_nets $block] {
    dict set nets [$net getName] [net_record $net]
  }
  return $nets
}

# Nets of the change: new or with other pins than in B0, spares' own left out
proc changed_nets {block} {
  set nets {}
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {[is_spare $name]} {
      continue
    }
    if {![dict exists $::b0_nets $name] || [dict get $::b0_nets $name] ne [net_record $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# Pins that were not on their net in B0. Paths through these are the changed logic's, and a path
# between B0's own pins on a changed net stays B0's.
proc new_pins {net} {
  set name [$net getName]
  set b0_pins [dict create]
  if {[dict exists $::b0_nets $name]} {
    foreach pin [dict get $::b0_nets $name] {
      dict set b0_pins [lindex $pin 0]/[lindex $pin 2] 1
    }
  }
  set iterms {}
  foreach iterm [$net getITerms] {
    if {![dict exists $b0_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc timer_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc changed_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [new_pins $net] {
      lappend pins [timer_pin $iterm]
    }
  }
  return $pins
}

proc slew_miss_pins {} {
  with_test_mode_free {
    with_output_to_variable text {report_check_types -max_slew -violators}
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return $pins
}

# Nets with a pin over the transition limit, by the timer's names
proc slew_miss_nets {} {
  set nets [dict create]
  foreach pin_name [slew_miss_pins] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne ""} {
      dict incr nets [get_full_name $net]
    }
  }
  return $nets
}

proc timer_net_name {net} {
  return [get_full_name [get_nets [$net getName]]]
}

# Worst setup at SS and hold at FF over paths through the given pins, in ps
proc worst_through {pins min_max corner} {
  if {[llength $pins] == 0} {
    return ""
  }
  set ends [find_timing_paths -path_delay $min_max -through $pins -corner $corner -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Whole design and changed logic
proc timing_summary {label} {
  set setup [expr {[sta::worst_slack -max] * 1.0}]
  set hold [expr {[sta::worst_slack -min] * 1.0}]
  with_test_mode_free {
    set slew_misses [sta::max_slew_violation_count]
  }
  set nets [changed_nets $::block]
  set pins [changed_pins $nets]
  set changed_setup [worst_through $pins max slow]
  set changed_hold [worst_through $pins min fast]
  set slew_nets [slew_miss_nets]
  set changed_slew_misses 0
  foreach net $nets {
    set name [timer_net_name $net]
    if {[dict exists $slew_nets $name]} {
      incr changed_slew_misses [dict get $slew_nets $name]
    }
  }
  puts [format "ECO %s: setup %+.2f ps at SS, hold %+.2f ps at FF, %d pins over the transition limit" \
    $label $setup $hold $slew_misses]
  puts [format "ECO %s, changed logic (%d nets): setup %s ps at SS, hold %s ps at FF, %d pins over the limit" \
    $label [llength $nets] [format_slack $changed_setup] [format_slack $changed_hold] $changed_slew_misses]
  return [list $setup $hold $slew_misses $changed_setup $changed_hold $changed_slew_misses]
}

proc format_slack {slack} {
  return [expr {$slack eq "" ? "none" : [format %+.2f $slack]}]
}

set b0_cells [cell_record $block]
set b0_nets [net_records $block]

# B0 as read
read_extracted_wires $b1_dir/b0.spef
lassign [timing_summary "B0"] b0_setup b0_hold b0_slew_misses
with_test_mode_free {
  report_check_types -max_slew -violators > $report_dir/b0_slew.rpt
}
report_checks -path_delay min -group_path_count 20 -format full -fields {slew cap fanout} > $report_dir/b0_hold.rpt

# Placement with every cell outside the given set locked, so that only those cells move
proc legalise {block movable} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Routes of the nets whose pins differ from the given record
proc destroy_changed_wires {block reference_nets} {
  set changed 0
  set spare_nets 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    # A repair may have taken the wires off a net whose pins stayed.
    set has_wire [expr {[$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2}]
    if {$has_wire && [dict exists $reference_nets $name] && [dict get $reference_nets $name] eq [net_record $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[is_spare $name]} {
      incr spare_nets
    } else {
      incr changed
    }
  }
  return [list $changed $spare_nets]
}

proc drc_markers {report_file} {
  if {![file exists $report_file]} {
    error "the router wrote no violation report $report_file"
  }
  set channel [open $report_file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# A detailed route on the routed database can stop with DRT-1231 (a pin without an access point) on
# nets that were not touched. Those nets' wires go too, and the route runs again.
proc route_in_detail {block report_file} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $report_file -droute_end_iter $::route_iterations \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1} message]} {
      return [drc_markers $report_file]
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets [dict create]
    foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
      }
      if {$net ne "NULL" && $net ne ""} {
        dict set nets [$net getName] $net
      }
    }
    if {[dict size $nets] == 0} {
      error "DRT-1231 names no net that this session finds: $message"
    }
    puts "ECO route: DRT-1231 on [dict size $nets] nets ([join [dict keys $nets] {, }]), their wires taken off"
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  error "detailed route still stops with DRT-1231 after [expr {$attempt - 1}] attempts"
}

# Fill out, changed nets routed again, fill back in
proc route_changes {block reference_nets label} {
  lassign [destroy_changed_wires $block $reference_nets] changed spare_nets
  global_route -end_incremental -congestion_report_file $::report_dir/b1_congestion_$label.rpt
  set markers 0
  if {$changed + $spare_nets > 0} {
    set markers [route_in_detail $block $::report_dir/b1_route_drc_$label.rpt]
  }
  filler_placement $::filler_cells
  global_connect
  puts "ECO $label: $changed nets routed again, $spare_nets spare nets, $markers router markers"
  return [list $changed $spare_nets $markers]
}

# Patch
remove_fillers
global_route -start_incremental
source $patch_dir/patch.tcl
set block [ord::get_db_block]

set new_cells {}
foreach inst [$block getInsts] {
  if {![is_fill $inst] && ![dict exists $b0_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
set removed_cells {}
dict for {name record} $b0_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_cells $name
  }
}
set patch_nets [changed_nets $block]

# The patch's own lists must name what it did.
proc read_names {file_name} {
  if {![file exists $file_name]} {
    error "the patch has no list $file_name"
  }
  set channel [open $file_name]
  set names {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names [string map {\\ {}} $line]
    }
  }
  close $channel
  return [lsort -unique $names]
}

proc plain_names {names} {
  return [lsort -unique [lmap name $names {string map {\\ {}} $name}]]
}

set patch_errors {}
set found_new [plain_names [lmap inst $new_cells {$inst getName}]]
if {[read_names $patch_dir/new_instances.txt] ne $found_new} {
  lappend patch_errors "new instances differ from new_instances.txt: found [llength $found_new]\
    ([lrange $found_new 0 4])"
}
set found_removed [plain_names $removed_cells]
if {[read_names $patch_dir/removed_instances.txt] ne $found_removed} {
  lappend patch_errors "removed instances differ from removed_instances.txt: found [llength $found_removed]\
    ([lrange $found_removed 0 4])"
}
set touched [read_names $patch_dir/touched_nets.txt]
set untold {}
foreach net $patch_nets {
  set name [string map {\\ {}} [$net getName]]
  if {[lsearch -exact -sorted $touched $name] < 0 && ![string match eco_b1_net_* $name]} {
    lappend untold $name
  }
}
if {[llength $untold] > 0} {
  lappend patch_errors "[llength $untold] changed nets missing from touched_nets.txt, such as [lindex $untold 0]"
}
foreach inst $new_cells {
  if {![string match eco_b1_* [$inst getName]]} {
    lappend patch_errors "new instance [$inst getName] is not named eco_b1_*"
  }
}
if {[llength $patch_errors] > 0} {
  error "patch $patch_dir/patch.tcl: [join $patch_errors {; }]"
}
puts "ECO patch: [llength $new_cells] cells added, [llength $removed_cells] removed, [llength $patch_nets] nets changed"

# New cells start at the centroid of their drivers, or of their loads where no driver is placed yet.
# Cells that feed each other are taken in turn from the inputs on.
proc neighbour_points {inst direction pending} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ($direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal])} {
        continue
      }
      if {[dict exists $pending [$other_inst getName]]} {
        return [list pending {}]
      }
      lappend points [inst_center $other_inst]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne ($direction eq "in" ? "INPUT" : "OUTPUT")} {
        continue
      }
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [list ready $points]
}

proc start_at {inst points} {
  set core [[ord::get_db_block] getCoreArea]
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $points]
  set master [$inst getMaster]
  set x [expr {round(double($x) / $count) - [$master getWidth] / 2}]
  set y [expr {round(double($y) / $count) - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_new_cells {cells} {
  set pending [dict create]
  foreach inst $cells {
    dict set pending [$inst getName] $inst
  }
  while {[dict size $pending] > 0} {
    set placed 0
    dict for {name inst} $pending {
      lassign [neighbour_points $inst in $pending] state points
      if {$state eq "ready" && [llength $points] > 0} {
        start_at $inst $points
        dict unset pending $name
        incr placed
      }
    }
    if {$placed > 0} {
      continue
    }
    # A loop or a cell without placed drivers: the first one takes its loads, or whatever is placed
    # around it.
    set name [lindex [dict keys $pending] 0]
    set inst [dict get $pending $name]
    dict unset pending $name
    lassign [neighbour_points $inst out $pending] state points
    if {$state ne "ready" || [llength $points] == 0} {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[[$other getInst] isPlaced] && ![dict exists $pending [[$other getInst] getName]]} {
            lappend points [inst_center [$other getInst]]
          }
        }
      }
    }
    if {[llength $points] == 0} {
      set core [[ord::get_db_block] getCoreArea]
      set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
    }
    start_at $inst $points
  }
}

place_new_cells $new_cells
set movable [dict create]
foreach inst $new_cells {
  dict set movable [$inst getName] 1
}
legalise $block $movable

# Spare grid
# One group for each grid cell of about spare_pitch square, at the cell's centre, unless that falls
# in a macro, its halo, a blockage or off the rows.
set core [$block getCoreArea]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
set spare_columns [expr {max(1, round($core_width / $spare_pitch))}]
set spare_rows [expr {max(1, round($core_height / $spare_pitch))}]
set pitch_x [expr {$core_width / $spare_columns}]
set pitch_y [expr {$core_height / $spare_rows}]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - [to_dbu $macro_row_halo_x]}] [expr {[$box yMin] - [to_dbu $macro_row_halo_y]}] \
      [expr {[$box xMax] + [to_dbu $macro_row_halo_x]}] [expr {[$box yMax] + [to_dbu $macro_row_halo_y]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_boxes {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_area [expr {$row_area + [to_um [$box dx]] * [to_um [$box dy]]}]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Placeable core: the rows less the macros' pin halos, which stay free for hold buffers
set halo_area 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set halo_area [expr {$halo_area + [to_um [$box dx]] * [to_um [$box dy]]}]
  }
}
set placeable_area [expr {$row_area - $halo_area}]

set spare_points [dict create]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + [to_dbu [expr {($column + 0.5) * $pitch_x}]]}]
    set y [expr {[$core yMin] + [to_dbu [expr {($row + 0.5) * $pitch_y}]]}]
    if {![inside $x $y $blocked] && [inside $x $y $row_boxes]} {
      dict set spare_points [format "spare_g%02d_%02d" $row $column] [list $row $column $x $y]
    }
  }
}

# Cells of the lanes, the parser and the control unit that no grid point reaches get a group of
# their own, at the farthest such cell first. These are mostly beside the banks and the context
# macros, whose grid points are dropped.
set unit_cells {}
foreach inst [$block getInsts] {
  if {![is_fill $inst] && ![[$inst getMaster] isBlock] && [dict exists $b0_cells [$inst getName]] \
      && [unit_of [plain_name $inst]] in $spare_units} {
    lappend unit_cells [inst_center $inst]
  }
}
set reach [to_dbu $spare_reach]
set nearest [lrepeat [llength $unit_cells] inf]
set new_points [dict values $spare_points]
while {1} {
  set farthest -1
  set farthest_distance 0
  set index 0
  foreach cell $unit_cells distance $nearest {
    lassign $cell x y
    foreach point $new_points {
      lassign $point row column point_x point_y
      set distance [expr {min($distance, hypot($x - $point_x, $y - $point_y))}]
    }
    lset nearest $index $distance
    if {$distance > $farthest_distance} {
      set farthest $index
      set farthest_distance $distance
    }
    incr index
  }
  if {$farthest_distance <= $reach} {
    break
  }
  lassign [lindex $unit_cells $farthest] x y
  set row [expr {min($spare_rows - 1, int(([to_um $y] - [to_um [$core yMin]]) / $pitch_y))}]
  set column [expr {min($spare_columns - 1, int(([to_um $x] - [to_um [$core xMin]]) / $pitch_x))}]
  set name [format "spare_g%02d_%02d" $row $column]
  foreach suffix {"" b c d e f} {
    if {![dict exists $spare_points $name$suffix]} {
      break
    }
  }
  set new_points [list [list $row $column $x $y]]
  dict set spare_points $name$suffix [lindex $new_points 0]
}

# Groups: each kind once and a tie cell, put down side by side at the grid point
set spare_groups {}
set spare_cells {}
dict for {group point} $spare_points {
  lassign $point row column x y
  set tie_net [odb::dbNet_create $block ${group}_low]
  set cells {}
  foreach kind [concat $spare_tie $spare_kinds] {
    set master [$db findMaster $kind$spare_flavour]
    if {$master eq "NULL"} {
      error "no master $kind$spare_flavour for the spare gates"
    }
    set inst [odb::dbInst_create $block $master ${group}_${kind}_0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq $spare_tie ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 2}]
  foreach inst $cells {
    $inst setOrient R0
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr left [[$inst getMaster] getWidth]
  }
  $tie_net setDoNotTouch 1
  lappend spare_groups [list $group $row $column $x $y $cells]
  lappend spare_cells {*}$cells
}
set movable [dict create]
foreach inst $spare_cells {
  dict set movable [$inst getName] 1
}
legalise $block $movable
check_placement -verbose

# Patch and spares routed
lassign [route_changes $block $b0_nets patch] rerouted spare_nets_routed markers
read_extracted_wires $b1_dir/b1.spef
lassign [timing_summary "patch and spares"] round_setup round_hold round_slew_misses \
  changed_setup changed_hold changed_slew_misses

# Repair rounds on the changed logic
# Every B0 cell and net outside the change is set dont_touch for the repairs, so that they buffer
# and size only the new cells and the changed nets. The marks come off before routing, because the
# router leaves antennas on dont_touch nets alone.
proc fence_b0 {block free_nets on} {
  set free [dict create]
  foreach net $free_nets {
    if {![dict exists $::scan_input_nets [$net getName]]} {
      dict set free [$net getName] 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::b0_cells $name] && ![is_spare $name]} {
      $inst setDoNotTouch $on
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $free $name] && ![is_spare $name]} {
      $net setDoNotTouch $on
    }
  }
}

# The scan order is frozen, so every scan input keeps B0's net and driver: the fence holds the nets
# into scan inputs even where the patch changed them, and new loads on such a net that miss the
# transition limit or the hold margin go behind a buffer of their own, which the repairs may then
# change.
set scan_input_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $b0_cells [$inst getName]] && [is_scan_flop [$inst getMaster]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
      dict set scan_input_nets [$net getName] 1
    }
  }
}

proc isolate_new_loads {block} {
  set slew_nets [slew_miss_nets]
  set isolated 0
  foreach net [changed_nets $block] {
    set name [$net getName]
    if {![dict exists $::scan_input_nets $name] || ![dict exists $::b0_nets $name]} {
      continue
    }
    set new_loads {}
    foreach iterm [new_pins $net] {
      if {[$iterm isInputSignal] && ![string match b1_isolation* [[$iterm getInst] getName]]} {
        lappend new_loads [timer_pin $iterm]
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $new_loads] == 0 || $driver eq "NULL"} {
      continue
    }
    set hold [worst_through $new_loads min fast]
    if {![dict exists $slew_nets [timer_net_name $net]] && ($hold eq "" || $hold >= $::eco_hold_margin_ps)} {
      continue
    }
    # Beside the driver, so that the net keeps about B0's wire
    lassign [inst_center [$driver getInst]] x y
    insert_buffer -buffer_cell $::isolation_buffer -load_pins $new_loads -buffer_name b1_isolation \
      -net_name b1_isolation_net -location [list [to_um $x] [to_um $y]]
    incr isolated
  }
  return $isolated
}

proc needs_repair {changed_setup changed_hold changed_slew_misses} {
  return [expr {$changed_slew_misses > 0 || ($changed_hold ne "" && $changed_hold < $::eco_hold_margin_ps) \
    || ($changed_setup ne "" && $changed_setup < 0)}]
}

set rounds 0
for {set round 1} {$round <= $eco_rounds && [needs_repair $changed_setup $changed_hold $changed_slew_misses]} {incr round} {
  set round_cells [cell_record $block]
  set round_nets [net_records $block]
  set last_hold $changed_hold
  set last_slew_misses $changed_slew_misses

  remove_fillers
  global_route -start_incremental
  set isolated [isolate_new_loads $block]
  puts "ECO round $round: new loads of $isolated scan-input nets put behind a buffer"
  fence_b0 $block [changed_nets $block] 1
  # Slew is repaired again after hold, whose repair may downsize a driver.
  with_test_mode_free {
    repair_design -slew_margin $eco_slew_margin_pct
  }
  repair_timing -hold -hold_margin $eco_hold_margin_ps
  with_test_mode_free {
    repair_design -slew_margin $eco_slew_margin_pct
  }
  # Setup is repaired only where the changed logic misses, and without the last step that trades the
  # surplus for area: on the compact (run 39) that step moved thousands of cells to a slower threshold.
  if {$changed_setup ne "" && $changed_setup < 0} {
    repair_timing -setup -setup_margin 0 -skip_last_gasp
  }
  fence_b0 $block {} 0

  set movable [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_fill $inst] && (![dict exists $round_cells $name] \
        || [lindex [dict get $round_cells $name] 0] ne [[$inst getMaster] getName])} {
      dict set movable $name 1
    }
  }
  legalise $block $movable
  check_placement -verbose

  lassign [route_changes $block $round_nets round_$round] round_rerouted round_spare_nets markers
  incr rerouted $round_rerouted
  incr rounds
  read_extracted_wires $b1_dir/b1.spef
  lassign [timing_summary "round $round, [dict size $movable] cells added or resized"] round_setup round_hold \
    round_slew_misses changed_setup changed_hold changed_slew_misses

  # Another round only while the last one gained
  if {[dict size $movable] == 0 || ($changed_slew_misses >= $last_slew_misses \
      && ($changed_hold eq "" || $last_hold eq "" || $changed_hold <= $last_hold))} {
    break
  }
}
check_placement -verbose

# Router markers over the whole layout, since each route above judged only its own changes
detailed_route -check_only -output_drc $report_dir/b1_route_drc.rpt
set markers [drc_markers $report_dir/b1_route_drc.rpt]

# Changes against B0, spares apart
set added 0
set patch_added 0
set resized 0
set moved 0
set spare_count 0
set spare_ties 0
set spare_area 0.0
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  dict set present $name 1
  if {[is_spare $name]} {
    incr spare_count
    set spare_area [expr {$spare_area + [master_area $master]}]
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      incr spare_ties
    }
    continue
  }
  if {![dict exists $b0_cells $name]} {
    incr added
    if {[string match eco_b1_* $name]} {
      incr patch_added
    }
    continue
  }
  lassign [dict get $b0_cells $name] b0_master x y orient
  if {$b0_master ne [$master getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $b0_cells] {
  if {![dict exists $present $name]} {
    incr removed
  }
}

# SLVT share and hold-buffer area, as the target checks count them
set cell_count 0
set slvt_count 0
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller]} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + [master_area $master]}]
  }
}

# Database, DEF and netlist
write_db $b1_dir/6_b1.odb
write_def $b1_dir/6_b1.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $b1_dir/6_b1.v

# B1 as written
lassign [timing_summary "B1"] b1_setup b1_hold b1_slew_misses changed_setup changed_hold changed_slew_misses
with_test_mode_free {
  report_check_types -max_slew -violators > $report_dir/b1_slew.rpt
}
report_checks -path_delay max -group_path_count 20 -format full -fields {slew cap fanout} > $report_dir/b1_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full -fields {slew cap fanout} > $report_dir/b1_hold.rpt

# Paths through the changed logic
set pins [changed_pins [changed_nets $block]]
foreach {corner corner_name} {slow ss fast ff} {
  foreach {delay kind} {max setup min hold} {
    set report_file $report_dir/b1_changed_${kind}_$corner_name.rpt
    if {[llength $pins] == 0} {
      set channel [open $report_file w]
      puts $channel "No changed nets, so no paths through the change."
      close $channel
      continue
    }
    report_checks -path_delay $delay -corner $corner -through $pins -group_path_count 20 -endpoint_path_count 1 \
      -format full -fields {slew cap fanout} > $report_file
  }
}

# Spare report
set spare_report [open $report_dir/b1_spares.rpt w]
puts $spare_report "Spare gates of B1, written by eco/b1.tcl"
puts $spare_report ""
puts $spare_report [format "Grid: %d columns x %d rows at %.2f x %.2f um, %d groups, placeable core %.1f um2 (%.1f um2 a group)" \
  $spare_columns $spare_rows $pitch_x $pitch_y [llength $spare_groups] $placeable_area \
  [expr {$placeable_area / max(1, [llength $spare_groups])}]]
puts $spare_report ""
puts $spare_report [format "%-22s %8s %8s %10s %8s" master "a group" cells "area um2" "B0 uses"]
set b0_use [dict create]
dict for {name record} $b0_cells {
  dict incr b0_use [lindex $record 0]
}
foreach kind [concat $spare_kinds $spare_tie] {
  set master_name $kind$spare_flavour
  set count [llength [lsearch -all -glob [lmap inst $spare_cells {[$inst getMaster] getName}] $master_name]]
  set uses [expr {[dict exists $b0_use $master_name] ? [dict get $b0_use $master_name] : 0}]
  puts $spare_report [format "%-22s %8d %8d %10.3f %8d" $master_name 1 $count \
    [expr {$count * [master_area [$db findMaster $master_name]]}] $uses]
}
puts $spare_report [format "%-22s %8d %8d %10.3f" total [expr {[llength $spare_kinds] + 1}] $spare_count $spare_area]
puts $spare_report ""
puts $spare_report "Inputs tied low by the group's $spare_tie$spare_flavour, outputs open, cells and tie nets dont_touch."
puts $spare_report ""

# Reach from each unit's cells to the nearest group
set group_centres {}
foreach group $spare_groups {
  lassign $group name row column x y cells
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [inst_center $inst] cx cy
    incr sum_x $cx
    incr sum_y $cy
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  set spread 0
  foreach inst $cells {
    lassign [inst_center $inst] cx cy
    set spread [expr {max($spread, hypot($cx - $centre_x, $cy - $centre_y))}]
  }
  lappend group_centres [list $name $x $y $centre_x $centre_y $spread]
}
set unit_distances [dict create]
dict for {name record} $b0_cells {
  set unit [unit_of [string map {\\ {}} $name]]
  if {$unit ni $spare_units || ![dict exists $present $name] || [[$db findMaster [lindex $record 0]] isBlock]} {
    continue
  }
  lassign [inst_center [$block findInst $name]] x y
  set nearest inf
  foreach centre $group_centres {
    lassign $centre group_name grid_x grid_y group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  dict lappend unit_distances $unit [to_um $nearest]
}
puts $spare_report [format "%-8s %7s %12s %12s %12s" unit cells "within reach" "95% within" "farthest"]
set far_units {}
foreach unit $spare_units {
  if {![dict exists $unit_distances $unit]} {
    lappend far_units "$unit (no cells)"
    continue
  }
  set distances [lsort -real [dict get $unit_distances $unit]]
  set count [llength $distances]
  set within 0
  foreach distance $distances {
    if {$distance <= $spare_reach} {
      incr within
    }
  }
  set p95 [lindex $distances [expr {int(0.95 * ($count - 1))}]]
  puts $spare_report [format "%-8s %7d %11.1f%% %9.1f um %9.1f um" $unit $count [expr {100.0 * $within / $count}] \
    $p95 [lindex $distances end]]
  if {$p95 > $spare_reach} {
    lappend far_units [format "%s (95%% within %.1f um)" $unit $p95]
  }
}
puts $spare_report ""
puts $spare_report [format "%-14s %16s %16s %7s %7s" group "grid point um" "placed at um" offset spread]
foreach centre $group_centres {
  lassign $centre name grid_x grid_y group_x group_y spread
  puts $spare_report [format "%-14s %7.2f %7.2f   %7.2f %7.2f %7.2f %7.2f" $name [to_um $grid_x] [to_um $grid_y] \
    [to_um $group_x] [to_um $group_y] [to_um [expr {hypot($group_x - $grid_x, $group_y - $grid_y)}]] [to_um $spread]]
}
close $spare_report

# Summary
set summary [open $b1_dir/eco_summary.txt w]
puts $summary "# B1 ECO summary written by eco/b1.tcl: figure, value"
foreach {figure value} [list \
    b0_cells [dict size $b0_cells] cells_added $added cells_added_patch $patch_added cells_removed $removed \
    cells_resized $resized cells_moved $moved nets_rerouted $rerouted spare_cells $spare_count \
    spare_tie_cells $spare_ties spare_groups [llength $spare_groups] spare_area_um2 [format %.3f $spare_area] \
    spare_nets_routed $spare_nets_routed router_markers $markers repair_rounds $rounds \
    b0_setup_ps $b0_setup b0_hold_ps $b0_hold b0_slew_misses $b0_slew_misses \
    b1_setup_ps $b1_setup b1_hold_ps $b1_hold b1_slew_misses $b1_slew_misses \
    changed_setup_ps [format_slack $changed_setup] changed_hold_ps [format_slack $changed_hold] \
    changed_slew_misses $changed_slew_misses \
    slvt_share_pct [format %.2f [expr {100.0 * $slvt_count / $cell_count}]] \
    hold_buffer_area_pct [format %.3f [expr {100.0 * $hold_area / $cell_area}]]] {
  puts $summary "$figure $value"
}
close $summary
puts "ECO cells: $added added ($patch_added from the patch), $resized resized, $removed removed, $moved moved,\
  $rerouted nets routed again; $spare_count spare cells in [llength $spare_groups] groups, [format %.1f $spare_area] um2"

# Budget and timing
set failures {}
if {$added + $removed + $resized > $eco_cell_limit} {
  lappend failures "[expr {$added + $removed + $resized}] cells added, removed or resized, over $eco_cell_limit"
}
if {$moved > $eco_move_limit} {
  lappend failures "$moved kept cells moved"
}
if {$markers > 0} {
  lappend failures "$markers router markers"
}
if {$b1_setup < 0} {
  lappend failures [format "setup %.2f ps at SS" $b1_setup]
}
if {$b1_hold < 0 || $b1_slew_misses > 0} {
  lappend failures [format "hold %+.2f ps at FF and %d pins over the transition limit" $b1_hold $b1_slew_misses]
}
if {[llength $far_units] > 0} {
  lappend failures "spare gates out of reach of [join $far_units {, }]"
}
if {[llength $failures] > 0} {
  error "B1 ECO out of bounds: [join $failures {; }]"
}
