# B0 readiness fault: a BUFx2 on the widest clock net

source flow/settings.tcl
source flow/helpers.tcl
source checks/faults/reroute.tcl
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set weak_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Half perimeter in database units. The widest net is taken, because a weak driver on a short net
# can stay under the limit.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Widest buffered clock net
set buffer ""
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [$net getITermCount] < 9} {
    continue
  }
  set span [net_span $net]
  if {$span > $widest} {
    set buffer [$driver getInst]
    set widest $span
  }
}
if {$buffer eq ""} {
  error "no clock buffer in $::env(FAULT_SOURCE)"
}
set old_master [[$buffer getMaster] getName]

start_reroute
if {![$buffer swapMaster $weak_master]} {
  error "[$buffer getName] can't take [$weak_master getName]"
}
finish_reroute [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]]

write_db $::env(FAULT_DB)
set net [[$buffer findITerm Y] getNet]
puts "FAULT clock buffer [plain_name $buffer] ($old_master, [expr {[$net getITermCount] - 1}] loads over [format %.1f [expr {$widest / double([$block getDbUnitsPerMicron])}]] um of half perimeter on [$net getName]) made a BUFx2"
