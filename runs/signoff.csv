name,figure,value
sce_part,bench_bist_cycles,2563
sce_part,bench_cycles,92988
sce_part,bench_pass_cycles,14976
sce_part,bench_peak_end_ns,11336.6
sce_part,bench_peak_start_ns,1227.83
sce_part,bench_view_cycles,30650
sce_part,cell_area_um2,8186.8
sce_part,core_area_um2,19246.2
sce_part,die_area_um2,19859
sce_part,excepted_endpoints,26091
sce_part,exceptions,10
sce_part,hold_slack_ns,0.010905
sce_part,period_ns,0.675
sce_part,power_mw,56.8983
sce_part,setup_slack_ns,0.030926
sce_part,synth_cells,47432
sce_part,timed_endpoints,45075
sce_part,wire_length_um,280893
sce_top,bench_bist_cycles,21985
sce_top,bench_cycles,203115
sce_top,bench_peak_end_ns,74713
sce_top,bench_peak_start_ns,63746
sce_top,bench_view_cycles,45659
sce_top,cell_area_um2,9980.07
sce_top,core_area_um2,136721
sce_top,die_area_um2,138337
sce_top,excepted_endpoints,89750
sce_top,exceptions,59
sce_top,hold_slack_ns,0.008784
sce_top,max_delays_ns,7.7
sce_top,period_ns,0.675
sce_top,power_mw,334.61
sce_top,setup_slack_ns,0.00633
sce_top,synth_cells,49586
sce_top,timed_endpoints,119608
sce_top,wire_length_um,568298
