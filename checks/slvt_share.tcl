# SLVT share of the standard cells

source checks/session.tcl

set slvt_limit 0.28

# Logic cells by flavour
set cells 0
set slvt_cells 0
set left_out 0
set unknown_flavour {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    incr left_out
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unknown_flavour [$master getName]
  } elseif {$flavour eq "SL"} {
    incr slvt_cells
  }
}
if {[llength $unknown_flavour] > 0} {
  verdict slvt_share 0 "[llength $unknown_flavour] cells of no known threshold flavour, such as [lindex $unknown_flavour 0]"
}
if {$cells == 0} {
  verdict slvt_share 0 "no standard cells in $check_db"
}

set share [expr {double($slvt_cells) / $cells}]
figure slvt_cells $slvt_cells
figure standard_cells $cells
figure cells_left_out $left_out
figure slvt_share_pct [format %.2f [expr {100 * $share}]]
verdict slvt_share [expr {$share <= $slvt_limit}] [format "%d of %d standard cells are SLVT (%.2f%%, limit %.0f%%); macros, taps, fill and decap left out" \
  $slvt_cells $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
