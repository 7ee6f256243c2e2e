# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core_grid -layer $layer -width [dict get $strap width] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Each bump must land on a crossing of its own net's straps, so VDD straps stand a quarter bump
# pitch in from the core edge and VSS straps half a pitch further. A second set, a quarter pitch
# on, doubles the metal on these power-only layers without moving the bumps.
for {set set_index 0} {$set_index < $top_strap_sets} {incr set_index} {
  set offset [expr {$bump_pitch / 4 * (1 + $set_index) - $top_strap_width / 2}]
  foreach layer {M8 M9} {
    add_pdn_stripe -grid core_grid -layer $layer -width $top_strap_width -pitch $bump_pitch -offset $offset
  }
}

# The context macro rows draw most of the current, and the bump pattern can leave a net's
# nearest top strap 20 um or more from an edge. Both nets therefore get one more strap along
# each edge, on M8 at the south and north and on M9 at the west and east.
foreach {layer extent} [list M8 $core_height M9 $core_width] {
  foreach {net near_offset far_offset} [list \
    VSS $top_strap_width [expr {$extent - 2 * $top_strap_width}] \
    VDD [expr {3 * $top_strap_width}] [expr {$extent - 4 * $top_strap_width}]] {
    foreach offset [list $near_offset $far_offset] {
      add_pdn_stripe -grid core_grid -layer $layer -width $top_strap_width -pitch $extent \
        -offset $offset -nets $net -number_of_straps 1
    }
  }
}
# Vias
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# V6 and V8 take wider cut pitches to keep their vias as far apart as the deck wants.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grids, M5 straps across the macros' M4 supply pins
foreach {grid cell} [list context_grid $context_macro bank_grid $bank_macro] {
  define_pdn_grid -macro -name $grid -cells $cell -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid $grid -layer M5 -width [dict get $macro_strap width] \
    -pitch [dict get $macro_strap pitch] -offset [dict get $macro_strap offset]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
pdngen

# Bump feed points at strap crossings
proc on_strap {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc strap_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

set bump_file [open $build_dir/bumps.txt w]
puts $bump_file "# Supply feed points written by flow/pdn.tcl: net, layer, x and y in um"
set bump_count 0
foreach {net shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set vertical [strap_boxes $net M9]
  set horizontal [strap_boxes $net M8]
  for {set x [expr {$core_x1 + $bump_pitch / 4 + $shift}]} {$x < $core_x2} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$core_y1 + $bump_pitch / 4 + $shift}]} {$y < $core_y2} {set y [expr {$y + $bump_pitch}]} {
      if {[on_strap $vertical [to_dbu $x] [to_dbu $y]] && [on_strap $horizontal [to_dbu $x] [to_dbu $y]]} {
        puts $bump_file [format "%s M9 %.3f %.3f" $net $x $y]
        incr bump_count
      }
    }
  }
}
close $bump_file
puts "Power grid: $bump_count feed points in $build_dir/bumps.txt"
