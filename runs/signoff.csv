name,figure,value
fmb_site,bench_collapse_cycles_per_level,0.833
fmb_site,bench_cycles,14989
fmb_site,bench_fails_per_cycle,2
fmb_site,bench_idle_end_ns,37828
fmb_site,bench_idle_start_ns,11728
fmb_site,bench_load_end_ns,92364
fmb_site,bench_load_start_ns,56433
fmb_site,bench_single_end_ns,39607
fmb_site,bench_single_start_ns,21676
fmb_site,cell_area_um2,224483
fmb_site,core_area_um2,1.57209e+06
fmb_site,die_area_um2,1.6109e+06
fmb_site,excepted_endpoints,0
fmb_site,exceptions,2
fmb_site,hold_slack_ns,0.095291
fmb_site,period_ns,8.7
fmb_site,power_mw,19.2838
fmb_site,setup_slack_ns,0.571774
fmb_site,synth_cells,8285
fmb_site,timed_endpoints,15603
fmb_site,wire_length_um,874485
fmb_top,bench_collapse_cycles_per_level,0.833
fmb_top,bench_cycles,14989
fmb_top,bench_fails_per_cycle,2
fmb_top,bench_idle_end_ns,37828
fmb_top,bench_idle_start_ns,11728
fmb_top,bench_load_end_ns,92364
fmb_top,bench_load_start_ns,56433
fmb_top,bench_single_end_ns,39607
fmb_top,bench_single_start_ns,21676
fmb_top,cell_area_um2,337547
fmb_top,core_area_um2,7.55282e+06
fmb_top,die_area_um2,7.60857e+06
fmb_top,excepted_endpoints,1478
fmb_top,exceptions,20
fmb_top,hold_slack_ns,0.080514
fmb_top,max_delays_ns,58.7
fmb_top,period_ns,8.7
fmb_top,power_mw,84.7707
fmb_top,setup_slack_ns,0.476093
fmb_top,synth_cells,8851
fmb_top,timed_endpoints,24212
fmb_top,wire_length_um,1.97737e+06
