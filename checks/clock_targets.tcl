# Insertion delay and skew of each clock at both corners, from the flow's own clock report

set check_mode func
source checks/session.tcl
source scripts/clock_report.tcl

# The report leaves the mean arrival of each clock and the arrival at every register clock pin
foreach name {clock_mean register_clock clock_report_misses ::register_arrival(slow) ::register_arrival(fast)} {
  if {![info exists $name]} {
    verdict clock_targets 0 "the clock report left no $name"
  }
}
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
    figure clock_insertion_${clock}_${corner_name}_ps [format %.1f [dict get $clock_mean $clock $corner]]
    figure clock_skew_${clock}_${corner_name}_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}
figure clock_report_faults $clock_report_misses
verdict clock_targets [expr {$clock_report_misses == 0}] \
  "[llength $clocks] clocks reported at both corners, $clock_report_misses faults in the clock report"
