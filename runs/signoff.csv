name,figure,value
evaporite,bench_bins_per_cycle,7.588
evaporite,bench_cycles,26269
evaporite,bench_first_bin_cycles,6
evaporite,bench_flush_cycles,43
evaporite,cell_area_um2,16734.8
evaporite,core_area_um2,34438.7
evaporite,die_area_um2,36104.7
evaporite,excepted_endpoints,4269
evaporite,exceptions,13
evaporite,hold_slack_ns,0.006724
evaporite,max_delays_ns,6.176
evaporite,period_ns,1.176
evaporite,power_mw,128.576
evaporite,setup_slack_ns,0.055452
evaporite,synth_cells,76600
evaporite,timed_endpoints,115130
evaporite,wire_length_um,795487
evaporite-900,bench_bins_per_cycle,7.588
evaporite-900,bench_cycles,26269
evaporite-900,bench_first_bin_cycles,6
evaporite-900,bench_flush_cycles,43
evaporite-900,cell_area_um2,17466.5
evaporite-900,core_area_um2,34438.7
evaporite-900,die_area_um2,36104.7
evaporite-900,excepted_endpoints,4317
evaporite-900,exceptions,13
evaporite-900,hold_slack_ns,0.007611
evaporite-900,max_delays_ns,6.1111
evaporite-900,period_ns,1.1111
evaporite-900,power_mw,135.789
evaporite-900,setup_slack_ns,0.036937
evaporite-900,synth_cells,78596
evaporite-900,timed_endpoints,115240
evaporite-900,wire_length_um,738637
evaporite-b0,bench_bins_per_cycle,7.588
evaporite-b0,bench_cycles,26269
evaporite-b0,bench_first_bin_cycles,6
evaporite-b0,bench_flush_cycles,43
evaporite-b0,cell_area_um2,16825
evaporite-b0,core_area_um2,34438.7
evaporite-b0,die_area_um2,36104.7
evaporite-b0,eco_cells_changed,1388
evaporite-b0,excepted_endpoints,4269
evaporite-b0,exceptions,13
evaporite-b0,hold_slack_ns,0.009179
evaporite-b0,max_delays_ns,6.176
evaporite-b0,period_ns,1.176
evaporite-b0,power_mw,128.593
evaporite-b0,setup_slack_ns,0.054759
evaporite-b0,synth_cells,95873
evaporite-b0,timed_endpoints,115130
evaporite-b0,wire_length_um,795987
evaporite-b1,bench_bins_per_cycle,7.588
evaporite-b1,bench_cycles,26269
evaporite-b1,bench_first_bin_contended,66
evaporite-b1,bench_first_bin_cycles,6
evaporite-b1,bench_flush_cycles,43
evaporite-b1,cell_area_um2,16874.7
evaporite-b1,core_area_um2,34438.7
evaporite-b1,die_area_um2,36104.7
evaporite-b1,eco_cells_changed,668
evaporite-b1,excepted_endpoints,4269
evaporite-b1,exceptions,13
evaporite-b1,hold_slack_ns,0.009179
evaporite-b1,max_delays_ns,6.176
evaporite-b1,period_ns,1.176
evaporite-b1,power_mw,128.595
evaporite-b1,setup_slack_ns,0.044608
evaporite-b1,synth_cells,76494
evaporite-b1,timed_endpoints,115130
evaporite-b1,wire_length_um,799290
evaporite-c0,bench_bins_per_cycle,7.588
evaporite-c0,bench_cycles,26269
evaporite-c0,bench_first_bin_contended,66
evaporite-c0,bench_first_bin_cycles,6
evaporite-c0,bench_flush_cycles,43
evaporite-c0,cell_area_um2,17389.7
evaporite-c0,core_area_um2,34438.7
evaporite-c0,die_area_um2,36104.7
evaporite-c0,excepted_endpoints,4317
evaporite-c0,exceptions,13
evaporite-c0,hold_slack_ns,0.007605
evaporite-c0,max_delays_ns,6.176
evaporite-c0,period_ns,1.176
evaporite-c0,power_mw,128.628
evaporite-c0,setup_slack_ns,0.039466
evaporite-c0,synth_cells,77129
evaporite-c0,timed_endpoints,115240
evaporite-c0,wire_length_um,744938
evaporite-compact,bench_bins_per_cycle,7.588
evaporite-compact,bench_cycles,26269
evaporite-compact,bench_first_bin_cycles,6
evaporite-compact,bench_flush_cycles,43
evaporite-compact,cell_area_um2,17750.7
evaporite-compact,core_area_um2,30904.9
evaporite-compact,die_area_um2,32486.6
evaporite-compact,excepted_endpoints,4317
evaporite-compact,exceptions,13
evaporite-compact,hold_slack_ns,0.009298
evaporite-compact,max_delays_ns,6.176
evaporite-compact,period_ns,1.176
evaporite-compact,power_mw,128.935
evaporite-compact,setup_slack_ns,0.028313
evaporite-compact,synth_cells,76999
evaporite-compact,timed_endpoints,115240
evaporite-compact,wire_length_um,859641
