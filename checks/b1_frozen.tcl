# B1's frozen items against B0: macros, scan order, pins and clock trees

set check_name b1_frozen
source [file join [file dirname [info script]] b1_items.tcl]

# macros and chains from checks/frozen_dump.tcl, the rest from checks/b1_dump.tcl
set frozen(b0) [read_dump $::env(B0_FROZEN) {macro chain}]
set frozen(b1) [read_dump $::env(B1_FROZEN) {macro chain}]
set items(b0) [read_dump $::env(B0_ITEMS) {scan pin tree sink}]
set items(b1) [read_dump $::env(B1_ITEMS) {scan pin tree sink}]

# kind, dump, key fields, label, what else must match
set groups {
  macro frozen 1 macros "master, place, orientation"
  chain frozen 2 "scan chain positions" "kind, name"
  scan items 1 "scan inputs" "net, driver"
  pin items 1 pins "direction, net, status, shapes"
  tree items 1 "clock tree cells" "master, place, orientation, nets"
  sink items 3 "clock sinks" "driver"
}

set failures {}
set counts {}
foreach {kind source key_size label details} $groups {
  set before [keyed [dict get [set ${source}(b0)] $kind] $key_size]
  set after [keyed [dict get [set ${source}(b1)] $kind] $key_size]
  set differences [compare_keyed $before $after]
  set text [describe_differences $differences "$label ($details)" $before $after]
  if {$text ne ""} {
    lappend failures $text
  }
  set changed 0
  foreach list [dict values $differences] {
    incr changed [llength $list]
  }
  figure b1_frozen_${kind}_items [dict size $before]
  figure b1_frozen_${kind}_differences $changed
  lappend counts "[dict size $before] $label"
}

if {[llength $failures] > 0} {
  verdict 0 [join $failures "; "]
}
verdict 1 "as in B0: [join $counts ", "]"
