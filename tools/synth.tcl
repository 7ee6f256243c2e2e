# Evaporite-ARE synthesis at the slow corner, for the layout flow and the equivalence check
# gatesyn tools/synth.tcl OUT_DIR THREADS SDC "LIBERTY_FILES" "RTL_FILES" [SLVT_LIMIT]

lassign $argv out_dir threads sdc_file liberty_files rtl_files slvt_limit
if {$slvt_limit eq ""} {
    set slvt_limit 0.28
}
file mkdir $out_dir
set_thread_count $threads

# libraries
foreach liberty $liberty_files {
    read_liberty $liberty
}

# Only flops with a scan twin (DFFHQN, DFFLQN) may be used, because the layout flow swaps every flop for its
# SDFH or SDFL twin. Inferred clock gates use ICGx1 like the RTL's own. The x1p and xp sizes stay barred as in
# the platform, to ease routing.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQx4* DFFASRHQN*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# design rules
# Registers keep their names, polarity and number, so that sign-off's register-by-register check can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Cells take the names of their modules, for the placement regions, while logic is still optimised across them.
set_keep_hierarchy -all -across

# Paths between registers get 5% on top of the sign-off derate, as room for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# design
read_rtl -top evaporite -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# build
synthesize -stages $out_dir/hints
write_hints $out_dir/hints

# results
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
report_check_types > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# cell groups
# Lanes are told apart from the shared units by the g_lane[N] prefix that flat instance names keep.
set cells 0
set flops 0
set slvt 0
set latches {}
set area_total 0.0
array set group_cells {}
array set group_flops {}
array set group_area {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
        set group "lane $lane"
    } elseif {[regexp {^(u_\w+)[./]} $name -> unit]} {
        set group $unit
    } else {
        set group top
    }
    incr group_cells($group)
    incr group_flops($group) 0
    set group_area($group) [expr {[info exists group_area($group)] ? $group_area($group) + $area : $area}]
    set area_total [expr {$area_total + $area}]
    incr cells
    if {[string match DFF* $master]} {
        incr flops
        incr group_flops($group)
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[string match DHL* $master] || [string match DLL* $master]} {
        lappend latches $name
    }
}
set summary [open $out_dir/groups.txt w]
puts $summary [format "%-12s %8s %8s %12s" group cells flops area_um2]
foreach group [lsort -dictionary [array names group_cells]] {
    puts $summary [format "%-12s %8d %8d %12.1f" $group $group_cells($group) $group_flops($group) $group_area($group)]
}
puts $summary [format "%-12s %8d %8d %12.1f" total $cells $flops $area_total]
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
close $summary

# checks
# Each of these would be refused later in the flow or at sign-off, so the netlist is written under another name.
set faults {}
if {[llength $latches]} {
    lappend faults "latches, which the RTL should not infer: [lrange $latches 0 9]"
}
if {double($slvt) / $cells >= $slvt_limit} {
    lappend faults "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of all, at or over the limit of [expr {100 * $slvt_limit}]%"
}
if {[llength $faults]} {
    write_netlist -flat -paths $out_dir/evaporite.rejected.v
    error [join $faults "; "]
}

write_netlist -flat -paths $out_dir/evaporite.v
