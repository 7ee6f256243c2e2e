# B0's frozen items against A0

set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set cell_limit 2500
set moved_limit_pct 1.0

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] b0_frozen: $text"
  exit [expr {$passed ? 0 : 1}]
}

proc read_dump {path} {
  if {![file exists $path]} {
    verdict 0 "$path is missing"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set items [dict create macro {} chain {} cell {}]
  foreach line $lines {
    if {[string match #* $line]} {
      continue
    }
    set kind [lindex $line 0]
    if {![dict exists $items $kind]} {
      verdict 0 "unreadable line in $path: $line"
    }
    dict lappend items $kind [lrange $line 1 end]
  }
  return $items
}

set a0 [read_dump $::env(A0_DUMP)]
set b0 [read_dump $::env(B0_DUMP)]
set failures {}

# macros and scan order
foreach {kind what} {macro macros chain "scan chain elements"} {
  set before [lsort [dict get $a0 $kind]]
  set after [lsort [dict get $b0 $kind]]
  if {[llength $before] == 0} {
    verdict 0 "A0 has no $what"
  }
  if {$before ne $after} {
    set changed 0
    set example ""
    foreach item $before {
      if {[lsearch -exact $after $item] < 0} {
        incr changed
        if {$example eq ""} {
          set example $item
        }
      }
    }
    lappend failures "[llength $after] $what against [llength $before], $changed changed or gone, such as {$example}"
  }
  figure b0_frozen_${kind}_items [llength $after]
}

# cells
set a0_cells [dict create]
foreach item [dict get $a0 cell] {
  dict set a0_cells [lindex $item 0] [lrange $item 1 end]
}
set added 0
set resized 0
set moved 0
set present [dict create]
foreach item [dict get $b0 cell] {
  lassign $item name master x y
  dict set present $name 1
  if {![dict exists $a0_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $a0_cells $name] a0_master a0_x a0_y
  if {$master ne $a0_master} {
    incr resized
  }
  if {$x != $a0_x || $y != $a0_y} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $a0_cells] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set a0_count [dict size $a0_cells]
set moved_limit [expr {int($a0_count * $moved_limit_pct / 100.0)}]
figure b0_cells_added $added
figure b0_cells_resized $resized
figure b0_cells_removed $removed
figure b0_cells_moved $moved
figure b0_cells_moved_allowed $moved_limit
if {$added + $resized > $cell_limit} {
  lappend failures "[expr {$added + $resized}] cells added or resized (limit $cell_limit)"
}
if {$moved + $removed > $moved_limit} {
  lappend failures "[expr {$moved + $removed}] cells moved or removed (limit $moved_limit)"
}

if {[llength $failures] > 0} {
  verdict 0 [join $failures "; "]
}
verdict 1 "macros and scan order as in A0; $added cells added, $resized resized (limit $cell_limit), $moved moved, $removed removed (limit $moved_limit)"
