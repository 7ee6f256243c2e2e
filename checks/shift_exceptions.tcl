# Pins of the shift mode's hold exception

set check_mode shift
source checks/session.tcl

if {![info exists ring_captures] || [llength $ring_captures] == 0} {
  verdict shift_exceptions 0 "the shift constraints name no ring_captures pins"
}

# Each pin must be the D pin of a scan flop on clk with SE at 1, and be reached from ring_clk. A pin
# that no ring_clk path reaches would widen the exception for nothing.
set ring_registers [all_registers -cells -clock ring_clk]
set problems {}
foreach pin $ring_captures {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set enable [get_pins -quiet -of_objects $cell -filter "name == SE"]
  if {[get_property $pin name] ne "D"} {
    lappend problems "$name is no D pin"
  } elseif {[llength $enable] != 1} {
    lappend problems "$name is on a cell without a scan enable"
  } elseif {[sta::pin_sim_logic_value $enable] ne "1"} {
    lappend problems "$name: SE is [sta::pin_sim_logic_value $enable] in shift mode, not 1"
  } elseif {[lsearch -exact [lmap clock [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] {get_name $clock}] clk] < 0} {
    lappend problems "$name is not clocked by clk"
  } elseif {[llength [find_timing_paths -path_delay max -from $ring_registers -to $pin]] == 0} {
    lappend problems "$name is reached by no path from ring_clk"
  }
}

figure shift_exception_pins [llength $ring_captures]
foreach problem [lrange $problems 0 9] {
  puts "MISS $problem"
}
verdict shift_exceptions [expr {[llength $problems] == 0}] \
  "[llength $problems] of [llength $ring_captures] pins in the shift mode's hold exception are not deselected functional inputs from ring_clk"
