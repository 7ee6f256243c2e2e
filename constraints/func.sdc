# Evaporite-ARE functional mode: clk and ring_clk, asynchronous to each other

set in_flow [expr {[info exists ::flow_constraints] && $::flow_constraints}]

# level settings
# A0's figures, unless a level's configuration or make sets them in the environment (the 900 MHz grade does).
set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1176}]
set hold_uncertainty [expr {[info exists ::env(HOLD_UNCERTAINTY_PS)] ? $::env(HOLD_UNCERTAINTY_PS) : 5}]

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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
# Held at 0 in functional mode. flow.sdc leaves scan_en free, so that the layout flow also repairs the shift paths.
if {!$in_flow} {
    set_case_analysis 0 [get_ports scan_en]
}
# Held at 0 in functional mode. At 1 it hands the reset pins straight to the logic for the tester (reset_sync).
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]

# scan ports
# The chains carry no data in functional mode. Their ports are held to the core ports' budget rather than cut, and
# shift.sdc gives them the tester's budget.
scan_port_budget 600 $chains $core_clock $ring_clock
if {$in_flow} {
    # The layout flow times scan_en like a core input, so that it gets a buffer tree and its paths get hold repair.
    set_input_delay {*}$core_clock -max 600 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
    # scan_en only switches while shifting at 10 ns, eight core periods, and sign-off times it in shift.sdc, so
    # the layout flow gives its setup eight periods and keeps the hold check at the launch edge.
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    set_multicycle_path -hold 7 -from [get_ports scan_en]
    # The bound on clock crossings below outranks a multicycle path, and it would hold scan_en to the ring_clk
    # registers to one core period. This bound, being more specific, gives them the same eight periods.
    set_max_delay [expr {8 * $clk_period}] -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# asynchronous resets
# The reset pins are sampled by two-stage synchronizers (reset_sync), so only the wire to the first stage is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on an asynchronous pin into a synchronizer.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# Paths between the clocks are handshake requests and acknowledges into two-stage synchronizers (sync_bit), and data
# that stays still until the acknowledge returns. One core period bounds the skew between request and data.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same handshake bound in the other direction.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them is not defined.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so hold between them is not defined.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
