# SLVT share fault: 30% of the logic cells SLVT

source flow/settings.tcl
source flow/helpers.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

set target_share 0.30

# Logic cells
set logic_cells {}
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lappend logic_cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}

# SLVT twins up to the target
set wanted [expr {int(ceil($target_share * [llength $logic_cells]))}]
set swapped 0
foreach inst $logic_cells {
  if {$slvt_cells >= $wanted} {
    break
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
    incr slvt_cells
  }
}
if {$slvt_cells < $wanted} {
  error "only $slvt_cells of $wanted cells could be made SLVT"
}

write_db $::env(FAULT_DB)
puts "FAULT $swapped cells swapped to SLVT, $slvt_cells of [llength $logic_cells] logic cells now SLVT"
