name,figure,value
fmb_site,bench_collapse_cycles_per_level,0.833
fmb_site,bench_cycles,14994
fmb_site,bench_fails_per_cycle,2
fmb_site,bench_idle_end_ns,37828
fmb_site,bench_idle_start_ns,11728
fmb_site,bench_load_end_ns,92364
fmb_site,bench_load_start_ns,56433
fmb_site,bench_single_end_ns,39607
fmb_site,bench_single_start_ns,21676
fmb_site,cell_area_um2,229649
fmb_site,core_area_um2,1.57209e+06
fmb_site,die_area_um2,1.6109e+06
fmb_site,excepted_endpoints,0
fmb_site,exceptions,2
fmb_site,hold_slack_ns,0.093931
fmb_site,period_ns,8.7
fmb_site,power_mw,19.8181
fmb_site,setup_slack_ns,0.370723
fmb_site,synth_cells,8072
fmb_site,timed_endpoints,16398
fmb_site,wire_length_um,891499
fmb_site_eco1,bench_collapse_cycles_per_level,0.833
fmb_site_eco1,bench_cycles,14994
fmb_site_eco1,bench_fails_per_cycle,2
fmb_site_eco1,bench_idle_end_ns,37828
fmb_site_eco1,bench_idle_start_ns,11728
fmb_site_eco1,bench_load_end_ns,92364
fmb_site_eco1,bench_load_start_ns,56433
fmb_site_eco1,bench_single_end_ns,39607
fmb_site_eco1,bench_single_start_ns,21676
fmb_site_eco1,cell_area_um2,229649
fmb_site_eco1,core_area_um2,1.57209e+06
fmb_site_eco1,die_area_um2,1.6109e+06
fmb_site_eco1,excepted_endpoints,0
fmb_site_eco1,exceptions,2
fmb_site_eco1,hold_slack_ns,0.09438
fmb_site_eco1,period_ns,8.7
fmb_site_eco1,power_mw,19.8836
fmb_site_eco1,setup_slack_ns,0.373579
fmb_site_eco1,synth_cells,8072
fmb_site_eco1,timed_endpoints,15594
fmb_site_eco1,wire_length_um,898486
fmb_top,bench_collapse_cycles_per_level,0.833
fmb_top,bench_cycles,14994
fmb_top,bench_fails_per_cycle,2
fmb_top,bench_idle_end_ns,37828
fmb_top,bench_idle_start_ns,11728
fmb_top,bench_load_end_ns,92364
fmb_top,bench_load_start_ns,56433
fmb_top,bench_single_end_ns,39607
fmb_top,bench_single_start_ns,21676
fmb_top,cell_area_um2,375686
fmb_top,core_area_um2,7.55282e+06
fmb_top,die_area_um2,7.60857e+06
fmb_top,excepted_endpoints,1436
fmb_top,exceptions,16
fmb_top,hold_slack_ns,0.064525
fmb_top,max_delays_ns,58.7
fmb_top,period_ns,8.7
fmb_top,power_mw,89.1194
fmb_top,setup_slack_ns,0.379733
fmb_top,synth_cells,8838
fmb_top,timed_endpoints,24515
fmb_top,wire_length_um,2.29422e+06
fmb_top_eco1,bench_collapse_cycles_per_level,0.833
fmb_top_eco1,bench_cycles,14994
fmb_top_eco1,bench_fails_per_cycle,2
fmb_top_eco1,bench_idle_end_ns,37828
fmb_top_eco1,bench_idle_start_ns,11728
fmb_top_eco1,bench_load_end_ns,92364
fmb_top_eco1,bench_load_start_ns,56433
fmb_top_eco1,bench_single_end_ns,39607
fmb_top_eco1,bench_single_start_ns,21676
fmb_top_eco1,cell_area_um2,375686
fmb_top_eco1,core_area_um2,7.55282e+06
fmb_top_eco1,die_area_um2,7.60857e+06
fmb_top_eco1,excepted_endpoints,1436
fmb_top_eco1,exceptions,16
fmb_top_eco1,hold_slack_ns,0.064525
fmb_top_eco1,max_delays_ns,58.7
fmb_top_eco1,period_ns,8.7
fmb_top_eco1,power_mw,89.3818
fmb_top_eco1,setup_slack_ns,0.379733
fmb_top_eco1,synth_cells,8838
fmb_top_eco1,timed_endpoints,24515
fmb_top_eco1,wire_length_um,2.29422e+06
