# Core outline

# Areas, with each flop at its scan twin's size
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
set units [instance_units $block]
array unset unit_area
foreach unit [concat [array names unit_prefix] merge_west merge_east top] {
  set unit_area($unit) 0.0
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set unit_area(lane$lane) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin_name [scan_twin_name [$master getName]]
  if {$twin_name ne ""} {
    set twin_area [master_area [$db findMaster $twin_name]]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    set area $twin_area
  }
  set unit [dict get $units [$inst getName]]
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
}
set scan_area [expr {$cell_area + $scan_growth}]
set keepout_area [expr {$keepout_size * $keepout_size}]

# Macro sizes
set context_master [$db findMaster $context_macro]
set bank_master [$db findMaster $bank_macro]
set context_width [to_um [$context_master getWidth]]
set context_height [to_um [$context_master getHeight]]
set bank_width [to_um [$bank_master getWidth]]
set bank_height [to_um [$bank_master getHeight]]

# Core at the target utilization
set needed_area [expr {$scan_area / $target_utilization + $macro_area + $keepout_area}]
set core_width [expr {sqrt($needed_area * $aspect_ratio)}]
set core_height [expr {$needed_area / $core_width}]

# The height moves in steps of 2.16 um, which keep the rows (0.27 um) and the macro pins on
# M4 tracks (0.048 um) in step at both core edges.
set height_step 2.16
set core_width [snap_nearest $core_width $site_width]
set core_height [snap_nearest $core_height $height_step]

# A grade keeps A0's outline, frozen with the RTL
if {[info exists frozen_core_size]} {
  lassign $frozen_core_size core_width core_height
}

# Floor set by the macro rows
set width_floor [expr {$west_strip_width + 4 * (2 * $context_width + $channel_min_width + 2 * $site_width) + $keepout_size}]
set height_floor [expr {2 * $context_height + $bank_height + 4 * $row_height}]
if {$core_width < $width_floor} {
  puts [format "Outline: width %.2f um raised to the macro floor" $core_width]
  set core_width [snap_up $width_floor $site_width]
}
if {$core_height < $height_floor} {
  puts [format "Outline: height %.2f um raised to the macro floor" $core_height]
  set core_height [snap_up $height_floor $height_step]
}

set free_area [expr {$core_width * $core_height - $macro_area - $keepout_area}]
puts [format "Outline: cells %.1f um2 + scan growth %.1f um2 = %.1f um2; macros %.1f um2; keep-out %.1f um2" \
  $cell_area $scan_growth $scan_area $macro_area $keepout_area]
puts [format "Outline: core %.3f x %.3f um (%.2f:1), starting utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] [expr {100.0 * $scan_area / $free_area}]]
foreach unit [lsort [array names unit_area]] {
  puts [format "Outline: unit %-8s %8.1f um2" $unit $unit_area($unit)]
}

# Die and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

set core [$block getCoreArea]
set core_x1 [to_um [$core xMin]]
set core_y1 [to_um [$core yMin]]
set core_x2 [to_um [$core xMax]]
set core_y2 [to_um [$core yMax]]

# North-east keep-out
set keepout [list [expr {$core_x2 - $keepout_size}] [expr {$core_y2 - $keepout_size}] $core_x2 $core_y2]
lassign [lmap value $keepout {to_dbu $value}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
  }
}
