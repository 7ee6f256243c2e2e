# Cells that the B0 ECO would add or resize, from the counts of both modes, against its limits

set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set modes {func shift}
set b0_max_transition 110.0
set cell_limit 2500
set moved_limit 0.01

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] b0_estimate: $text"
  exit [expr {$passed ? 0 : 1}]
}

# counts of each mode
set net_slew [dict create]
set clock_nets [dict create]
set endpoint_slack [dict create]
set buffer_delay none
foreach mode $modes {
  set path $check_dir/b0_$mode.txt
  if {![file exists $path]} {
    verdict 0 "$path is missing"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    if {[string match #* $line]} {
      continue
    }
    switch -- [lindex $line 0] {
      database {
        lappend databases [lindex $line 1]
      }
      cells {
        lappend cell_counts [lindex $line 1]
      }
      hold_buffer_delay_ps {
        if {[lindex $line 1] ne "none"} {
          set buffer_delay [lindex $line 1]
        }
      }
      net {
        lassign $line - net slew clock
        if {![dict exists $net_slew $net] || $slew > [dict get $net_slew $net]} {
          dict set net_slew $net $slew
        }
        if {$clock} {
          dict set clock_nets $net 1
        }
      }
      endpoint {
        lassign $line - endpoint slack
        if {![dict exists $endpoint_slack $endpoint] || $slack < [dict get $endpoint_slack $endpoint]} {
          dict set endpoint_slack $endpoint $slack
        }
      }
      default {
        verdict 0 "unreadable line in $path: $line"
      }
    }
  }
}
if {![info exists databases] || [llength [lsort -unique $databases]] != 1 || [llength $cell_counts] != [llength $modes]} {
  verdict 0 "the counts of [join $modes " and "] do not come from one database"
}
set cells [lindex $cell_counts 0]

# Estimate: a signal net over the limit takes a buffer or a larger driver, and one more cell for each further
# 110 ps, and a hold endpoint one hold buffer for each buffer delay that it misses by. Legalizing a new or
# resized cell is taken to move one neighbour.
set slew_cells 0
dict for {net slew} $net_slew {
  if {![dict exists $clock_nets $net]} {
    incr slew_cells [expr {max(1, int(ceil($slew / $b0_max_transition)) - 1)}]
  }
}
set hold_cells 0
if {[dict size $endpoint_slack] > 0} {
  if {$buffer_delay eq "none"} {
    verdict 0 "hold endpoints miss, and no hold buffer was found to measure"
  }
  dict for {endpoint slack} $endpoint_slack {
    incr hold_cells [expr {int(ceil(-$slack / $buffer_delay))}]
  }
}
set changed [expr {$slew_cells + $hold_cells}]
set moved_allowed [expr {int($moved_limit * $cells)}]

figure b0_slew_nets [expr {[dict size $net_slew] - [dict size $clock_nets]}]
figure b0_slew_clock_nets [dict size $clock_nets]
figure b0_hold_endpoints [dict size $endpoint_slack]
figure b0_cells_for_slew $slew_cells
figure b0_cells_for_hold $hold_cells
figure b0_cells_changed $changed
figure b0_cells_moved_allowed $moved_allowed

# The clock tree is frozen in B0, so a clock net over the limit can't be mended by the ECO
set misses {}
if {[dict size $clock_nets] > 0} {
  lappend misses "[dict size $clock_nets] clock nets over [format %.0f $b0_max_transition] ps, which the frozen tree keeps, such as [lindex [dict keys $clock_nets] 0]"
}
if {$changed > $cell_limit} {
  lappend misses "$changed cells changed, over $cell_limit"
}
if {$changed > $moved_allowed} {
  lappend misses "about $changed cells moved, over 1% of $cells"
}
if {[llength $misses] > 0} {
  verdict 0 [join $misses "; "]
}
verdict 1 "about $changed cells added or resized (limit $cell_limit) and as many moved (limit $moved_allowed)"
