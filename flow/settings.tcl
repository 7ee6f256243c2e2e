# Layout settings for evaporite, by stage

# Design and inputs
set design_top evaporite
set build_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/evaporite.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Platform views, read where the flow installs them
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Slow corner for every step up to placement; the macros have typical views only
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz OA_*_SS_nldm_211120.lib.gz
                 SEQ_*_SS_nldm_220123.lib SIMPLE_*_SS_nldm_211120.lib.gz} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $group]
  }
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Cells the repairs may not use (no scan twin, or too weak for the slow corner)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Floorplan
set site_name asap7sc7p5t
set target_utilization 0.54
set aspect_ratio 1.6
set core_margin 2.16
set west_strip_width 10.0
set keepout_size 30.0
set context_macro fakeregfile_128x64
set bank_macro fakeram_256x64
set lane_count 8
set channel_min_width 14.0
set hub_channel_width 8.0
set lane_pitch_target 35.0

# Rows stop this far from a macro on every side
set macro_row_halo_x 1.08
set macro_row_halo_y 0.54

# Soft blockages in front of macro pins, kept for hold buffers
set context_pin_halo 2.16
set bank_pin_halo 1.08

# Taps: ASAP7 needs a tap within 30 um, so every row piece gets one at each end and every 40 um
set tap_cell TAPCELL_ASAP7_75t_R
set tap_pitch 40.0
set row_min_width 0.54

# Region budgets
set region_target_utilization 0.55
set lane_budget_max 0.65
set region_gap 1.08
set segment_min_height 2.16
set parser_block_min_width 8.1
set packer_strip_min_width 4.32

# Instance-name prefixes of each unit in the flat netlist
set unit_prefix(parser) u_parser.
set unit_prefix(loader) u_loader.
set unit_prefix(hub) u_hub.
set unit_prefix(packer) u_packer.
set unit_prefix(csr) u_csr.
set unit_prefix(ring) u_ring.
set merge_west_prefixes {u_packer.u_merge_west. u_packer.g_merge[0].}
set merge_east_prefixes {u_packer.u_merge_east. u_packer.g_merge[1].}
set reset_sync_prefixes {u_core_reset. u_ring_reset.}
# First register of each sync_bit instance
set sync_first_stage_patterns {*.stage_first$*}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch_min 0.192
set south_pin_pitch 0.48

# Power grid
set bump_pitch 40.0
set rail_width 0.018
set m5_strap {width 0.12 pitch 5.4 offset 2.7}
set m6_strap {width 0.288 pitch 5.4 offset 2.7}
set m7_strap {width 0.544 pitch 10.0 offset 5.0}
set top_strap_width 1.6
set top_strap_sets 2
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set macro_strap {width 0.12 pitch 2.16 offset 1.08}

# The platform gives M8 and M9 no resistance (kohm per um, from the extraction rules)
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chain_count 16
set lockup_latch DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set place_density 0.60
# Keep nets near 100 ps against the 160 ps limit
set slew_margin_pct 37
set setup_margin_ps 0
set routing_layer_adjustment 0.25

# Power estimate at placement
set context_macro_power 0.002
set bank_macro_power 0.003
set net_activity 0.1
set slow_corner_supply 0.63
