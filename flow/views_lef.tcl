# LEF abstract of a final database, written from its own shapes

source flow/settings.tcl
source flow/helpers.tcl

read_db $::env(VIEW_DB)
set lef_file $::env(VIEW_LEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]
set supply_layers {M8 M9}

proc lef_number {value} {
  return [format "%.*f" $::digits [expr {double($value) / $::dbu}]]
}

proc lef_rect {x1 y1 x2 y2} {
  return "RECT [lef_number $x1] [lef_number $y1] [lef_number $x2] [lef_number $y2] ;"
}

proc overlaps {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1}]
}

# Die and keep-out
# The abstract writer can't leave the keep-out open: it either grows the database's own obstructions, which fill
# the keep-out on every layer, or blocks the whole die. So the shapes are written here.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core [$block getCoreArea]
set keepout [list [expr {[$core xMax] - [to_dbu $keepout_size]}] [expr {[$core yMax] - [to_dbu $keepout_size]}] \
  [$core xMax] [$core yMax]]
set keepout_found 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    set keepout_found 1
  }
}
if {!$keepout_found} {
  error "no hard blockage at the keep-out [lmap value $keepout {lef_number $value}] um"
}

# Obstruction layers: every routing layer up to the top signal layer
set obstruction_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend obstruction_layers [$layer getName]
  if {[$layer getName] eq $top_signal_layer} {
    break
  }
}

# Signal pins
set pin_text {}
array set pin_cuts {}
set signal_pins 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[overlaps $keepout {*}$rect]} {
        error "pin $name has a shape in the keep-out"
      }
      lappend shapes [$layer getName] $rect
      set spacing [$layer getSpacing]
      lassign $rect x1 y1 x2 y2
      lappend pin_cuts([$layer getName]) \
        [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    }
  }
  if {[llength $shapes] == 0} {
    error "pin $name has no shape"
  }
  append pin_text "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE [$bterm getSigType] ;\n    PORT\n"
  foreach {layer rect} $shapes {
    append pin_text "      LAYER $layer ;\n        [lef_rect {*}$rect]\n"
  }
  append pin_text "    END\n  END $name\n"
  incr signal_pins
}

# Supply pins from the straps of the top layers
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $supply_layers} {
        set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[overlaps $keepout {*}$rect]} {
          error "a $net_name strap reaches into the keep-out"
        }
        dict lappend straps [[$sbox getTechLayer] getName] $rect
      }
    }
  }
  append pin_text "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
  foreach layer $supply_layers {
    if {![dict exists $straps $layer]} {
      error "$net_name has no strap on $layer"
    }
    append pin_text "      LAYER $layer ;\n"
    foreach rect [lsort -unique [dict get $straps $layer]] {
      append pin_text "        [lef_rect {*}$rect]\n"
    }
    puts "Abstract: $net_name has [llength [dict get $straps $layer]] straps on $layer"
  }
  append pin_text "    END\n  END $net_name\n"
}

# Obstructions: the die less the keep-out, and less each pin with its layer's spacing
set obstruction_text "  OBS\n"
foreach layer $obstruction_layers {
  set region [odb::subtractSet [odb::newSetFromRect {*}$die_box] [odb::newSetFromRect {*}$keepout]]
  if {[info exists pin_cuts($layer)]} {
    foreach cut $pin_cuts($layer) {
      set region [odb::subtractSet $region [odb::newSetFromRect {*}$cut]]
    }
  }
  set rects [odb::getRectangles $region]
  append obstruction_text "    LAYER $layer ;\n"
  foreach rect $rects {
    append obstruction_text "      [lef_rect [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]\n"
  }
  puts "Abstract: [llength $rects] obstruction rectangles on $layer"
}
append obstruction_text "  END\n"

set out [open $lef_file w]
puts $out "# Abstract of $design_top written by flow/views_lef.tcl from [file tail $::env(VIEW_DB)]"
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $out "MACRO $design_top"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN [lef_number [expr {-[$die xMin]}]] [lef_number [expr {-[$die yMin]}]] ;"
puts $out "  FOREIGN $design_top 0 0 ;"
puts $out "  SIZE [lef_number [$die dx]] BY [lef_number [$die dy]] ;"
puts -nonewline $out $pin_text
puts -nonewline $out $obstruction_text
puts $out "END $design_top\n"
puts $out "END LIBRARY"
close $out
puts "Abstract: $signal_pins signal pins, keep-out [lmap value $keepout {lef_number $value}] um left open,\
  written to $lef_file"
