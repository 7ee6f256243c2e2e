# Clock insertion and skew

set check_mode func
source checks/session.tcl
source scripts/clock_report.tcl

# Figures left by the clock report
foreach name {clock_mean register_clock clock_report_misses ::register_arrival(slow) ::register_arrival(fast)} {
  if {![info exists $name]} {
    verdict clock_targets 0 "the clock report left no $name"
  }
}
# Limits as shares of the period
set skew_share 0.05
set insertion_share [expr {1.0 / 3.0}]
set over {}

set clocks [lsort [dict keys $clock_mean]]
if {[llength $clocks] == 0} {
  verdict clock_targets 0 "the clock report found no clock with register arrivals"
}
foreach clock $clocks {
  foreach corner {slow fast} {
    if {![dict exists $clock_mean $clock $corner]} {
      verdict clock_targets 0 "no insertion delay of $clock at $corner"
    }
    set arrivals {}
    dict for {pin arrival} $::register_arrival($corner) {
      if {[dict get $register_clock $pin] eq $clock} {
        lappend arrivals $arrival
      }
    }
    set arrivals [lsort -real $arrivals]
    set corner_name [dict get {slow ss fast ff} $corner]
    set insertion [dict get $clock_mean $clock $corner]
    set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    figure clock_insertion_${clock}_${corner_name}_ps [format %.1f $insertion]
    figure clock_skew_${clock}_${corner_name}_ps [format %.1f $skew]
    set period [get_property [get_clocks $clock] period]
    if {$skew > $skew_share * $period} {
      lappend over [format "%s skew %.1f ps at %s (limit %.1f)" $clock $skew $corner_name [expr {$skew_share * $period}]]
    }
    if {$insertion > $insertion_share * $period} {
      lappend over [format "%s insertion %.1f ps at %s (limit %.1f)" $clock $insertion $corner_name \
        [expr {$insertion_share * $period}]]
    }
  }
}
figure clock_report_faults $clock_report_misses
figure clock_figures_over_limit [llength $over]
verdict clock_targets [expr {$clock_report_misses == 0 && [llength $over] == 0}] \
  "[llength $clocks] clocks reported at both corners, $clock_report_misses faults in the clock report, [llength $over] figures over their limits[expr {[llength $over] > 0 ? ": [join $over {; }]" : ""}]"
