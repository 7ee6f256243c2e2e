# Registers' clocks and clock gates of B1 against B0

set check_name b1_clock_gates
source [file join [file dirname [info script]] b1_items.tcl]

set first_bin_pattern {u_csr.first_bin\[*}
set first_bin_width 32

set b0 [read_dump $::env(B0_ITEMS) {register gate}]
set b1 [read_dump $::env(B1_ITEMS) {register gate}]
set failures {}

# Every register on B0's clock net and driver
set registers(b0) [keyed [dict get $b0 register]]
set registers(b1) [keyed [dict get $b1 register]]
set differences [compare_keyed $registers(b0) $registers(b1)]
set text [describe_differences $differences "registers (clock net, driver)" $registers(b0) $registers(b1)]
if {$text ne ""} {
  lappend failures $text
}
figure b1_registers_b0 [dict size $registers(b0)]
figure b1_registers_b1 [dict size $registers(b1)]
figure b1_registers_other_clock [llength [dict get $differences changed]]

# FIRST_BIN's flops, which the change feeds
foreach level {b0 b1} {
  set first_bin($level) [dict filter $registers($level) key $first_bin_pattern]
  if {[dict size $first_bin($level)] != $first_bin_width} {
    lappend failures "[string toupper $level] has [dict size $first_bin($level)] u_csr.first_bin flops, not $first_bin_width"
  }
}
set first_bin_kept 0
dict for {name clock} $first_bin(b0) {
  if {[dict exists $first_bin(b1) $name] && [dict get $first_bin(b1) $name] eq $clock} {
    incr first_bin_kept
  }
}
figure b1_first_bin_flops_on_b0_clock $first_bin_kept
if {$first_bin_kept != $first_bin_width} {
  lappend failures "$first_bin_kept of u_csr.first_bin's $first_bin_width flops keep B0's clock net and driver"
}

# Clock gates of B0 with their clock, gated clock and test enable nets
foreach level {b0 b1} {
  set gates($level) [dict create]
  set sources($level) [dict create]
  foreach record [dict get [set $level] gate] {
    lassign $record name master clock_net gated_net enable_net source
    dict set gates($level) $name [list $clock_net $gated_net $enable_net]
    dict set sources($level) $name $source
  }
}

# Gates that B1 adds are held to the test enable rule alone
set differences [compare_keyed $gates(b0) $gates(b1)]
set gates_added [llength [dict get $differences added]]
dict set differences added {}
set text [describe_differences $differences "B0's clock gates (clock, gated clock, test enable net)" $gates(b0) $gates(b1)]
if {$text ne ""} {
  lappend failures $text
}

# Every test enable on scan_en, through buffers alone, as in B0
foreach level {b0 b1} {
  set off($level) [dict keys [dict filter $sources($level) script {name source} {expr {$source ne "port:scan_en"}}]]
}
if {[llength $off(b0)] > 0} {
  lappend failures "B0 has [llength $off(b0)] clock gates with the test enable off scan_en, such as [lindex $off(b0) 0]"
}
if {[llength $off(b1)] > 0} {
  set name [lindex $off(b1) 0]
  lappend failures "[llength $off(b1)] clock gates with the test enable tied or off scan_en, such as $name\
    (SE from [dict get $sources(b1) $name])"
}
figure b1_clock_gates_b0 [dict size $gates(b0)]
figure b1_clock_gates_b1 [dict size $gates(b1)]
figure b1_clock_gates_added $gates_added
figure b1_clock_gates_off_scan_en [llength $off(b1)]

if {[llength $failures] > 0} {
  verdict 0 [join $failures "; "]
}
verdict 1 "[dict size $registers(b1)] registers on B0's clock nets and drivers, u_csr.first_bin's $first_bin_width among them;\
  [dict size $gates(b0)] clock gates of B0 kept, [dict size $gates(b1)] in B1, every test enable on scan_en"
