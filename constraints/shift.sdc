# Evaporite-ARE scan shift mode: both clocks at 100 MHz from the tester

# level settings
# A0's figures, unless a level's configuration or make sets them in the environment (the 900 MHz grade does).
set shift_period 10000
set hold_uncertainty [expr {[info exists ::env(HOLD_UNCERTAINTY_PS)] ? $::env(HOLD_UNCERTAINTY_PS) : 5}]

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan chains
# Found ahead of the case analysis, because the timer passes no clock through a gate whose test enable is held at 1.
source [file join [file dirname [info script]] scan_chains.sdc]
set chains [chain_clocks]

# test controls
# Held at 1 while shifting, so that every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Held at 1 while shifting, so that reset_sync hands the reset pins to the tester.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]

# scan ports
# The specification gives the tester 4 ns each way on the scan ports, against the chain's own clock.
scan_port_budget 4000 $chains $core_clock $ring_clock

# asynchronous resets
# The reset pins reach the logic straight through reset_sync in this mode, and the tester holds them for half a period.
set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# The chains never step from ring_clk back to clk, since the ring_clk flops end every chain. The only paths from
# ring_clk to clk are the control registers' functional inputs, which scan_en deselects at every flop while
# shifting, so hold is not checked at those D pins. checks/shift_exceptions.tcl confirms that each pin named here
# is a D pin whose SE is held at 1 and that every other path from ring_clk to clk keeps its hold check.
set ring_captures [get_pins -of_objects [get_cells {u_csr.write_target* u_csr.write_clear* u_csr.lane_enable* u_csr.scratch*
  u_csr.u_write_request_sync.stage_first* u_csr.u_shadow_ack_sync.stage_first*}] -filter "name == D"]
set_false_path -hold -from [get_clocks ring_clk] -to $ring_captures
