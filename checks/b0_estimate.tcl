# B0 ECO estimate against its cell and move limits

set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set stepping [expr {[info exists ::env(CHECK_STEPPING)] ? $::env(CHECK_STEPPING) : ""}]
set modes {func shift}
set b0_max_transition 110.0
set cell_limit 2500
set moved_limit_pct 1.0

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] b0_estimate: $text"
  exit [expr {$passed ? 0 : 1}]
}

if {$stepping ni {a0 b0}} {
  verdict 0 "CHECK_STEPPING is '$stepping', not a0 or b0"
}
set b0_stepping [expr {$stepping eq "b0"}]
# B1 is judged as B0 is, against B0's database, and the lines name the databases as they are
set checked_name [expr {[info exists ::env(CHECK_STEPPING_NAME)] ? $::env(CHECK_STEPPING_NAME) : [string toupper $stepping]}]
set base_name [expr {$checked_name eq "B1" ? "B0" : "A0"}]

proc read_lines {path} {
  if {![file exists $path]} {
    verdict 0 "$path is missing"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# readings of each mode
set databases {}
set net_slew [dict create]
set net_pin [dict create]
set clock_nets [dict create]
set endpoint_slack [dict create]
foreach mode $modes {
  set path $check_dir/b0_$mode.txt
  foreach line [read_lines $path] {
    if {[string match #* $line]} {
      continue
    }
    switch -- [lindex $line 0] {
      database {
        lappend databases [lindex $line 1]
      }
      net {
        lassign $line - net slew clock pin
        if {![dict exists $net_slew $net] || $slew > [dict get $net_slew $net]} {
          dict set net_slew $net $slew
          dict set net_pin $net $pin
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

# the ECO's first round, tried on the same database
set path $check_dir/b0_trial.txt
set trial [dict create]
foreach line [read_lines $path] {
  if {[string match #* $line]} {
    continue
  }
  lassign $line key value
  if {$key eq "database"} {
    lappend databases $value
  } elseif {$key in {added resized removed} && [string is integer -strict $value]} {
    dict set trial $key $value
  } else {
    verdict 0 "unreadable line in $path: $line"
  }
}
if {[dict size $trial] != 3} {
  verdict 0 "$path lacks the trial's counts"
}
if {[llength $databases] != [llength $modes] + 1 || [llength [lsort -unique $databases]] != 1} {
  verdict 0 "the readings of [join $modes ", "] and the trial do not come from one database"
}

# A0's cells, counted from the frozen-item dump as b0_frozen.tcl counts them
set path $check_dir/b0_a0_dump.txt
set base_cells [dict create]
foreach line [read_lines $path] {
  if {[lindex $line 0] eq "cell"} {
    dict set base_cells [lindex $line 1] 1
  }
}
if {[dict size $base_cells] == 0} {
  verdict 0 "$path lists no cells"
}

# The ECO places what it adds or resizes with every other cell locked, so only resized cells can move, and a removed
# cell counts as moved
set changed [expr {[dict get $trial added] + [dict get $trial resized]}]
set moved_at_most [expr {[dict get $trial resized] + [dict get $trial removed]}]
set base_count [dict size $base_cells]
set moved_allowed [expr {int($base_count * $moved_limit_pct / 100.0)}]

figure b0_slew_nets [expr {[dict size $net_slew] - [dict size $clock_nets]}]
figure b0_slew_clock_nets [dict size $clock_nets]
figure b0_hold_endpoints [dict size $endpoint_slack]
figure b0_cells_added [dict get $trial added]
figure b0_cells_resized [dict get $trial resized]
figure b0_cells_changed $changed
figure b0_cells_moved_at_most $moved_at_most
figure b0_a0_cells $base_count
figure b0_cells_moved_allowed $moved_allowed

# The clock tree is frozen in B0, so a clock net over the limit can't be mended by the ECO
set misses {}
if {[dict size $clock_nets] > 0} {
  lappend misses "[dict size $clock_nets] clock nets over [format %.0f $b0_max_transition] ps, which the frozen tree keeps, such as [lindex [dict keys $clock_nets] 0]"
}
if {$b0_stepping} {
  set data_nets [dict filter $net_slew script {net slew} {expr {![dict exists $clock_nets $net]}}]
  if {[dict size $data_nets] > 0} {
    set worst [lindex [lsort -stride 2 -index 1 -real -decreasing $data_nets] 0]
    lappend misses "$checked_name has [dict size $data_nets] data nets over [format %.0f $b0_max_transition] ps at SS, worst\
      [dict get $net_pin $worst] at [dict get $net_slew $worst] ps on $worst"
  }
  if {[dict size $endpoint_slack] > 0} {
    set worst [lindex [lsort -stride 2 -index 1 -real $endpoint_slack] 0]
    lappend misses "$checked_name has [dict size $endpoint_slack] hold endpoints under 0 at FF, worst $worst at\
      [dict get $endpoint_slack $worst] ps"
  }
}
if {$changed > $cell_limit} {
  lappend misses "$changed cells changed, over $cell_limit"
}
if {$moved_at_most > $moved_allowed} {
  lappend misses "up to $moved_at_most cells moved, over 1% of $base_name's $base_count"
}
if {[llength $misses] > 0} {
  verdict 0 [join $misses "; "]
}
set subject [expr {$b0_stepping ? "$checked_name meets B0's transition and hold limits; a further round" : "the ECO's first round"}]
verdict 1 "$subject would add [dict get $trial added] cells and resize [dict get $trial resized] (limit $cell_limit),\
  and move at most $moved_at_most (limit $moved_allowed, 1% of $base_name's $base_count cells)"
