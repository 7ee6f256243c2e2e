# Layout pictures

source flow/settings.tcl
source flow/helpers.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set view [expr {[info exists ::env(LAYOUT_IMAGE_VIEW)] ? $::env(LAYOUT_IMAGE_VIEW) : "stage"}]

# Stage view
if {$view eq "stage"} {
  if {[info exists ::env(LAYOUT_IMAGE_WIDTH)]} {
    set scale [list -width $::env(LAYOUT_IMAGE_WIDTH)]
  } else {
    set scale [list -resolution 0.1]
  }
  save_image {*}$scale -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_IMAGE)
  exit
}
# Floorplan view
if {$view ne "floorplan"} {
  error "LAYOUT_IMAGE_VIEW is $view, not stage or floorplan"
}
if {![gui::enabled]} {
  error "the floorplan view draws through the GUI, so run it with -gui"
}

# The flow drops the regions after placement, so a later DEF takes them from LAYOUT_REGIONS_DEF.
if {[llength [$block getRegions]] == 0} {
  if {![info exists ::env(LAYOUT_REGIONS_DEF)]} {
    error "$::env(LAYOUT_DEF) has no regions and LAYOUT_REGIONS_DEF names no DEF that has"
  }
  set def_units 0
  set region_text ""
  set in_regions 0
  set channel [open $::env(LAYOUT_REGIONS_DEF)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units]} {
      continue
    }
    if {[regexp {^REGIONS } $line]} {
      set in_regions 1
    } elseif {[regexp {^END REGIONS} $line]} {
      break
    } elseif {$in_regions} {
      append region_text $line " "
    }
  }
  close $channel
  if {$def_units == 0} {
    error "$::env(LAYOUT_REGIONS_DEF) gives no distance units"
  }
  foreach entry [split $region_text ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+(.*)$} $entry -> region_name boxes]} {
      continue
    }
    # Corners up to the first attribute (+ TYPE, + PROPERTY)
    set corners [regexp -all -inline {[-0-9]+} [lindex [split $boxes +] 0]]
    if {[llength $corners] == 0 || [llength $corners] % 4 != 0} {
      error "region $region_name: cannot read its boxes from \"[string trim $boxes]\""
    }
    set region [odb::dbRegion_create $block $region_name]
    foreach {x1 y1 x2 y2} $corners {
      lassign [lmap value [list $x1 $y1 $x2 $y2] {to_dbu [expr {double($value) / $def_units}]}] x1 y1 x2 y2
      odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
  }
}
set regions [$block getRegions]
if {[llength $regions] == 0} {
  error "no regions found to draw"
}

# The GUI draws no plain boxes, so the core, the keep-out and the pin spans are drawn as regions
# that exist only in this session.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x2 [to_um [$die xMax]]
set die_y2 [to_um [$die yMax]]
set core_region [odb::dbRegion_create $block core_outline]
odb::dbBox_create $core_region [$core xMin] [$core yMin] [$core xMax] [$core yMax]

# Display
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Regions" color "#ffffff30"
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

# Highlight groups (0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 7 blue)
set context_group 0
set bank_group 1
set lane_group 2
set shared_group 7
set pin_group 3
set keepout_group 4
set pin_color "#ff70ff"
set label_size 10
set bar_count 0
set keepout_count 0

# Macros by lane and bank
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$master_name eq $context_macro} {
    gui::highlight_inst [$inst getName] $context_group
    if {![regexp {^g_lane\[([0-9]+)\]\.} [plain_name $inst] -> lane]} {
      error "context macro [plain_name $inst] names no lane"
    }
    add_label -position [list $x $y] -size $label_size -color white $lane
  } elseif {$master_name eq $bank_macro} {
    gui::highlight_inst [$inst getName] $bank_group
    if {![regexp {u_bank([0-9]+)} [plain_name $inst] -> bank]} {
      error "bank [plain_name $inst] has no number in its name"
    }
    add_label -position [list $x [expr {$y + 3}]] -size $label_size -color white "bank"
    add_label -position [list $x [expr {$y - 3}]] -size $label_size -color white $bank
  }
}

# Region names in their largest box
foreach region $regions {
  set region_name [$region getName]
  set group [expr {[string match lane* $region_name] ? $lane_group : $shared_group}]
  select -type Region -name $region_name -highlight $group
  set largest_area 0
  foreach box [$region getBoundaries] {
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$area > $largest_area} {
      set largest_area $area
      set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set width [to_um [$box getDX]]
      set height [to_um [$box getDY]]
    }
  }
  if {$width > 12.0} {
    add_label -position [list $x $y] -size $label_size -color white [string map {lane "lane "} $region_name]
  } elseif {$width > 5.0 && $height > 60.0} {
    add_label -position [list $x [expr {$y + $height / 2 - 6}]] -size $label_size -color white $region_name
  }
}

# Keep-out
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set keepout [odb::dbRegion_create $block keepout_[incr keepout_count]]
  odb::dbBox_create $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  select -type Region -name [$keepout getName] -highlight $keepout_group
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x [expr {$y + 3}]] -size $label_size -color white "keep-out"
  add_label -position [list $x [expr {$y - 3}]] -size $label_size -color white \
    [format "%g x %g um" [to_um [$box getDX]] [to_um [$box getDY]]]
}

# Pin spans by name stem, overlapping stems merged
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set stem [expr {[regexp {^([A-Za-z0-9]+)_} $name -> prefix] ? $prefix : $name}]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
      set position [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set position [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set position [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set position [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      error "port $name has a pin off the die edge"
    }
    if {[dict exists $spans $edge $stem]} {
      lassign [dict get $spans $edge $stem] low high count sample
      dict set spans $edge $stem [list [expr {min($low, $position)}] [expr {max($high, $position)}] [incr count] $sample]
    } else {
      dict set spans $edge $stem [list $position $position 1 $name]
    }
  }
}
if {[dict size $spans] == 0} {
  error "no signal pins found on the die edges"
}
dict for {edge stems} $spans {
  set merged {}
  foreach item [lsort -real -index 1 [lmap {stem span} $stems {list $stem {*}$span}]] {
    lassign $item stem low high count sample
    set text [expr {$count > 1 ? "${stem}_*" : $sample}]
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lassign [lindex $merged end] span_low span_high span_count span_text
      lset merged end [list $span_low [expr {max($span_high, $high)}] [expr {$span_count + $count}] "$span_text $text"]
    } else {
      lappend merged [list $low $high $count $text]
    }
  }
  foreach span $merged {
    lassign $span low high count text
    set middle [expr {($low + $high) / 2}]
    set bar [odb::dbRegion_create $block "pins_${edge}_[incr bar_count]"]
    switch $edge {
      west {
        set bar_box [list -2.5 $low -1.0 $high]
        set label_position [list -4 $middle]
        set anchor "right center"
      }
      east {
        set bar_box [list [expr {$die_x2 + 1.0}] $low [expr {$die_x2 + 2.5}] $high]
        set label_position [list [expr {$die_x2 + 4}] $middle]
        set anchor "left center"
      }
      south {
        set bar_box [list $low -2.5 $high -1.0]
        set label_position [list $middle -4]
        set anchor "top center"
      }
      north {
        set bar_box [list $low [expr {$die_y2 + 1.0}] $high [expr {$die_y2 + 2.5}]]
        set label_position [list $middle [expr {$die_y2 + 4}]]
        set anchor "bottom center"
      }
    }
    odb::dbBox_create $bar {*}[lmap value $bar_box {to_dbu $value}]
    select -type Region -name [$bar getName] -highlight $pin_group
    add_label -position $label_position -anchor $anchor -size $label_size -color $pin_color "$text ($count)"
  }
}
if {![dict exists $spans north]} {
  add_label -position [list [expr {$die_x2 / 2}] [expr {$die_y2 + 3}]] -anchor "bottom center" -size $label_size \
    -color $pin_color "no signal pins on the north edge"
}

# Legend and outline figures
# Labels keep their size in pixels, so the legend is laid out at an estimated 0.7 label sizes
# per character.
set image_width $::env(LAYOUT_IMAGE_WIDTH)
set area [list -40 -27 [expr {$die_x2 + 40}] [expr {$die_y2 + 22}]]
set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / double($image_width)}]
set character_width [expr {0.7 * $label_size * $microns_per_pixel}]
set legend [list \
  "#40e040" "context macros (lane)" \
  "#e0e040" "reference banks" \
  "#40d0d0" "lane regions" \
  "#8080ff" "shared-unit regions" \
  "#e06060" "keep-out" \
  "#a0a0a0" "core"]
set legend_length 0
foreach {color text} $legend {
  incr legend_length [expr {[string length $text] + 3}]
}
set x [expr {$die_x2 / 2 - ($legend_length - 3) * $character_width / 2}]
foreach {color text} $legend {
  add_label -position [list $x [expr {$die_y2 + 15}]] -anchor "left center" -size $label_size -color $color $text
  set x [expr {$x + ([string length $text] + 3) * $character_width}]
}
add_label -position [list [expr {$die_x2 / 2}] -17] -anchor "center" -size $label_size -color "#a0a0a0" \
  [format "%s: die %.2f x %.2f um, core %.2f x %.2f um" \
    [file tail $::env(LAYOUT_DEF)] $die_x2 $die_y2 [to_um [$core dx]] [to_um [$core dy]]]
add_label -position [list [expr {$die_x2 / 2}] -23] -anchor "center" -size $label_size -color "#a0a0a0" \
  "context macros $context_macro, reference banks $bank_macro"

save_image -area $area -width $image_width $::env(LAYOUT_IMAGE)
