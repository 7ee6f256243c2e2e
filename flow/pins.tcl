# Pins

proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Even spread on whole track steps
proc spread_pins {names layer edge from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set track 0.048
  set step [snap_down [expr {abs($to - $from) / $count}] $track]
  if {$step < $::pin_pitch_min} {
    error "$count pins do not fit between $from and $to um"
  }
  set direction [expr {$to > $from ? 1 : -1}]
  set start [expr {($from + $to) / 2.0 - $direction * $step * ($count - 1) / 2.0}]
  set index 0
  foreach name $names {
    set position [expr {$start + $direction * $index * $step}]
    switch $edge {
      west  {set location [list 0 $position]}
      east  {set location [list $::die_width $position]}
      south {set location [list $position 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# West and east edges
set west_middle [expr {$core_y1 + $core_height / 2}]
spread_pins [port_list rec_*] $pin_layer_horizontal west $core_y2 $west_middle
spread_pins [port_list ref_*] $pin_layer_horizontal west $west_middle $core_y1
spread_pins [port_list cod_*] $pin_layer_horizontal east $core_y1 [expr {$core_y2 - $keepout_size}]

# South edge order, each chain's scan pins side by side
set south_names {}
for {set k 0} {$k < $scan_chain_count / 2} {incr k} {
  lappend south_names "scan_in\[$k\]" "scan_out\[$k\]"
}
lappend south_names {*}[port_list ring_in_*] ring_clk ring_rst_n rst_n clk scan_en test_mode {*}[port_list ring_out_*]
for {set k [expr {$scan_chain_count / 2}]} {$k < $scan_chain_count} {incr k} {
  lappend south_names "scan_in\[$k\]" "scan_out\[$k\]"
}
set south_expected [port_list {ring_* clk rst_n scan_* test_mode}]
if {[lsort -dictionary $south_names] ne $south_expected} {
  error "south pin list differs from the ports: $south_expected"
}

# Free slots clear of the south macros, nearest the middle first
set pin_step $south_pin_pitch
set free_x {}
set x [expr {$core_x1 + $pin_step}]
while {$x < $core_x2 - $pin_step} {
  set covered 0
  foreach inst $macro_placements {
    set box [$inst getBBox]
    if {[to_dbu $x] > [$box xMin] - [to_dbu 1.0] && [to_dbu $x] < [$box xMax] + [to_dbu 1.0] && [$box yMin] == [to_dbu $core_y1]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend free_x [list [expr {abs($x - ($core_x1 + $core_x2) / 2)}] $x]
  }
  set x [expr {$x + $pin_step}]
}
set south_x {}
foreach item [lrange [lsort -real -index 0 $free_x] 0 [expr {[llength $south_names] - 1}]] {
  lappend south_x [lindex $item 1]
}
if {[llength $south_x] < [llength $south_names]} {
  error "no room for [llength $south_names] pins on the south edge"
}
foreach name $south_names x [lsort -real $south_x] {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
}

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}
puts "Pins: [llength [$block getBTerms]] placed"
