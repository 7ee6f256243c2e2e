# Hold-buffer area share

source checks/session.tcl

set hold_area_limit 0.10

# Hold repair names its cells hold<N>. Any other master under that name would mean that the
# prefix no longer tells them apart.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set strangers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      lappend strangers "[$inst getName] ([$master getName])"
      continue
    }
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {[llength $strangers] > 0} {
  verdict hold_buffers 0 "[llength $strangers] cells named as hold buffers are no buffer or delay cell, such as [lindex $strangers 0]"
}
if {$cell_area == 0.0} {
  verdict hold_buffers 0 "no standard cells in $check_db"
}

set share [expr {$hold_area / $cell_area}]
figure hold_buffers $hold_cells
figure hold_buffer_area_um2 [format %.2f $hold_area]
figure standard_cell_area_um2 [format %.2f $cell_area]
figure hold_buffer_area_pct [format %.2f [expr {100 * $share}]]
verdict hold_buffers [expr {$share < $hold_area_limit}] [format "%d hold buffers take %.1f of %.1f um2 of standard cells (%.2f%%, limit under %.0f%%)" \
  $hold_cells $hold_area $cell_area [expr {100 * $share}] [expr {100 * $hold_area_limit}]]
