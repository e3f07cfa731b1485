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
fmb_site,cell_area_um2,229641
fmb_site,core_area_um2,1.57209e+06
fmb_site,die_area_um2,1.6109e+06
fmb_site,excepted_endpoints,0
fmb_site,exceptions,2
fmb_site,hold_slack_ns,0.087595
fmb_site,period_ns,8.7
fmb_site,power_mw,19.8548
fmb_site,setup_slack_ns,0.553261
fmb_site,synth_cells,8500
fmb_site,timed_endpoints,15996
fmb_site,wire_length_um,890281
fmb_top,bench_collapse_cycles_per_level,0.833
fmb_top,bench_cycles,14989
fmb_top,bench_fails_per_cycle,2
fmb_top,bench_idle_end_ns,37828
fmb_top,bench_idle_start_ns,11728
fmb_top,bench_load_end_ns,92364
fmb_top,bench_load_start_ns,56433
fmb_top,bench_single_end_ns,39607
fmb_top,bench_single_start_ns,21676
fmb_top,cell_area_um2,363629
fmb_top,core_area_um2,7.55282e+06
fmb_top,die_area_um2,7.60857e+06
fmb_top,excepted_endpoints,1478
fmb_top,exceptions,20
fmb_top,hold_slack_ns,0.078368
fmb_top,max_delays_ns,58.7
fmb_top,period_ns,8.7
fmb_top,power_mw,87.6586
fmb_top,setup_slack_ns,0.35502
fmb_top,synth_cells,9009
fmb_top,timed_endpoints,24575
fmb_top,wire_length_um,2.07676e+06
