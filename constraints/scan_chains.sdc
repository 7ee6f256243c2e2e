# Clock of each scan port's chain

# A chain's ports are timed against the clock of the register next to them. A chain that holds ring_clk registers
# has them at its end, and a chain that the layout has not stitched yet counts as a clk chain.
proc chain_clocks {} {
    set ring_registers [lmap cell [all_registers -clock ring_clk -cells] {get_full_name $cell}]
    set chains {}
    foreach port [get_ports {scan_in* scan_out*}] {
        if {[get_property $port direction] eq "input"} {
            set registers [get_fanout -from $port -endpoints_only -flat -only_cells]
        } else {
            set registers [get_fanin -to $port -startpoints_only -flat -only_cells]
        }
        set clock clk
        foreach register $registers {
            if {[get_full_name $register] in $ring_registers} {
                set clock ring_clk
            }
        }
        dict set chains [get_full_name $port] $clock
    }
    return $chains
}
