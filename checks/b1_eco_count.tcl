# B1's change against B0, counted apart from the spare cells

set check_name b1_eco_count
source [file join [file dirname [info script]] b1_items.tcl]

# Every kept cell stays where B0 has it, so no move is allowed. Sign-off's own goal allows 0.1% of B0's cells, which
# would let a stray move through.
set cell_limit 300
set moved_limit 0

set b0 [read_dump $::env(B0_ITEMS) {cell master wiring}]
set b1 [read_dump $::env(B1_ITEMS) {cell master wiring}]

# cells by name, spares apart
foreach level {b0 b1} {
  set cells($level) [dict create]
  set spares($level) [dict create]
  foreach record [dict get [set $level] cell] {
    lassign $record name master x y orient
    if {[string match spare_* $name]} {
      dict set spares($level) $name $master
    } else {
      dict set cells($level) $name [list $master $x $y $orient]
    }
  }
}
if {[dict size $spares(b0)] > 0} {
  verdict 0 "B0 holds [dict size $spares(b0)] cells named spare_*, such as [lindex [dict keys $spares(b0)] 0]"
}

set added {}
set removed {}
set resized {}
set moved {}
dict for {name place} $cells(b1) {
  if {![dict exists $cells(b0) $name]} {
    lappend added $name
    continue
  }
  lassign $place master x y orient
  lassign [dict get $cells(b0) $name] b0_master b0_x b0_y b0_orient
  if {$master ne $b0_master} {
    lappend resized $name
  }
  if {$x != $b0_x || $y != $b0_y || $orient ne $b0_orient} {
    lappend moved $name
  }
}
dict for {name place} $cells(b0) {
  if {![dict exists $cells(b1) $name]} {
    lappend removed $name
  }
}

# Kept cells of the same master on other nets, a figure only
set wiring(b0) [keyed [dict get $b0 wiring]]
set wiring(b1) [keyed [dict get $b1 wiring]]
set rewired 0
dict for {name place} $cells(b1) {
  if {[dict exists $cells(b0) $name] && [lindex $place 0] eq [lindex [dict get $cells(b0) $name] 0]
      && [dict get $wiring(b1) $name] ne [dict get $wiring(b0) $name]} {
    incr rewired
  }
}

set patch_cells [llength [lsearch -all -glob $added eco_b1_*]]
set other_added [lsearch -all -inline -not -glob $added eco_b1_*]

figure b1_cells_b0 [dict size $cells(b0)]
figure b1_cells_b1 [dict size $cells(b1)]
figure b1_cells_added [llength $added]
figure b1_cells_added_patch $patch_cells
figure b1_cells_added_other [llength $other_added]
figure b1_cells_removed [llength $removed]
figure b1_cells_resized [llength $resized]
figure b1_cells_moved [llength $moved]
figure b1_cells_rewired $rewired

# Spares by master, area, groups and tie cells. Cells that share a net form one group.
set masters [keyed [dict get $b1 master]]
set area 0.0
set ties 0
set by_master [dict create]
dict for {name master} $spares(b1) {
  if {![dict exists $masters $master]} {
    verdict 0 "B1's dump has no master record for $master"
  }
  lassign [dict get $masters $master] master_area type
  set area [expr {$area + $master_area}]
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    incr ties
  }
  dict incr by_master $master
}

set group_of [dict create]
set net_group [dict create]
set groups 0
dict for {name master} $spares(b1) {
  set nets [lsort -unique [dict values [lindex [dict get $wiring(b1) $name] 0]]]
  set joined {}
  foreach net $nets {
    if {[dict exists $net_group $net]} {
      lappend joined [dict get $net_group $net]
    }
  }
  set joined [lsort -unique $joined]
  if {[llength $joined] == 0} {
    set group [incr groups]
  } else {
    # Groups that this cell joins become one
    set group [lindex $joined 0]
    foreach other [lrange $joined 1 end] {
      dict for {key value} $group_of {
        if {$value == $other} {
          dict set group_of $key $group
        }
      }
      dict for {key value} $net_group {
        if {$value == $other} {
          dict set net_group $key $group
        }
      }
    }
  }
  dict set group_of $name $group
  foreach net $nets {
    dict set net_group $net $group
  }
}
set group_count [llength [lsort -unique [dict values $group_of]]]

figure b1_spare_cells [dict size $spares(b1)]
figure b1_spare_area_um2 [format %.3f $area]
figure b1_spare_groups $group_count
figure b1_spare_tie_cells $ties
foreach master [lsort [dict keys $by_master]] {
  figure b1_spare_cells_$master [dict get $by_master $master]
}

set changed [expr {[llength $added] + [llength $removed] + [llength $resized]}]
set failures {}
if {$changed > $cell_limit} {
  lappend failures "$changed cells added, removed or resized (limit $cell_limit), such as\
    [lindex [concat $added $removed $resized] 0]"
}
if {[llength $moved] > $moved_limit} {
  set name [lindex $moved 0]
  lappend failures "[llength $moved] cells moved (limit $moved_limit), such as $name from\
    {[lrange [dict get $cells(b0) $name] 1 end]} to {[lrange [dict get $cells(b1) $name] 1 end]}"
}
if {[llength $failures] > 0} {
  verdict 0 [join $failures "; "]
}
verdict 1 "[llength $added] cells added ($patch_cells eco_b1_*), [llength $removed] removed, [llength $resized] resized\
  (limit $cell_limit together), [llength $moved] moved, $rewired rewired; [dict size $spares(b1)] spare cells in\
  $group_count groups apart, [format %.1f $area] um2"
