# Port environment, budgets and derates shared by every mode

# port environment
set_load 10 [all_outputs]
# The block's timing views are written without it, so that no arc holds this driver and the top brings its own.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_max_transition [expr {[info exists ::env(MAX_TRANSITION_PS)] ? $::env(MAX_TRANSITION_PS) : 160}] [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they carry 10% in place of the cells' 5%.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# records and reference
set stream_inputs [get_ports -filter "direction == input" {rec_* ref_*}]
set stream_outputs [get_ports -filter "direction == output" {rec_* ref_*}]
set_input_delay {*}$core_clock -max 600 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 600 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# coded output
set coded_inputs [get_ports -filter "direction == input" cod_*]
set coded_outputs [get_ports -filter "direction == output" cod_*]
set_input_delay {*}$core_clock -max 500 $coded_inputs
set_input_delay {*}$core_clock -min 0 $coded_inputs
set_output_delay {*}$core_clock -max 500 $coded_outputs
set_output_delay {*}$core_clock -min 0 $coded_outputs

# control ring
set_input_delay {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# reset pins
# Launched from their own clock, so that the bounds in the mode files have a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# scan ports
# chains: the clock of each scan port, from chain_clocks
proc scan_port_budget {budget chains core_clock ring_clock} {
    set arrival(clk) $core_clock
    set arrival(ring_clk) $ring_clock
    foreach port [get_ports {scan_in* scan_out*}] {
        set chain $arrival([dict get $chains [get_full_name $port]])
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$chain -max $budget $port
            set_input_delay {*}$chain -min 0 $port
        } else {
            set_output_delay {*}$chain -max $budget $port
            set_output_delay {*}$chain -min 0 $port
        }
    }
}
