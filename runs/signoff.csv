name,figure,value
ufp,bench_idle_end_ns,3352
ufp,bench_idle_start_ns,352
ufp,bench_isolated_mean_cycles,13.9
ufp,bench_isolated_worst_cycles,14.3
ufp,bench_peak_unreleased_flits,24
ufp,bench_port_beats_per_kcycle,1000
ufp,bench_read_beats_per_kcycle,1000
ufp,bench_steady_end_ns,11364
ufp,bench_steady_start_ns,1952
ufp,cell_area_um2,5422.26
ufp,core_area_um2,17586.5
ufp,core_aspect_ratio,1.50025
ufp,die_area_um2,18774.6
ufp,excepted_endpoints,916
ufp,exceptions,12
ufp,hold_slack_ns,0.016132
ufp,max_delays_ns,10.9412
ufp,period_ns,0.94118
ufp,power_mw,79.07
ufp,setup_slack_ns,0.025764
ufp,synth_cells,29280
ufp,timed_endpoints,28848
ufp,wire_length_um,287584
ufp_7200,bench_idle_end_ns,2987
ufp_7200,bench_idle_start_ns,321
ufp_7200,bench_isolated_mean_cycles,13.8
ufp_7200,bench_isolated_worst_cycles,14.3
ufp_7200,bench_peak_unreleased_flits,24
ufp_7200,bench_port_beats_per_kcycle,1000
ufp_7200,bench_read_beats_per_kcycle,1000
ufp_7200,bench_steady_end_ns,10109
ufp_7200,bench_steady_start_ns,1743
ufp_7200,cell_area_um2,5398.59
ufp_7200,core_area_um2,17586.5
ufp_7200,core_aspect_ratio,1.50025
ufp_7200,die_area_um2,18774.6
ufp_7200,excepted_endpoints,916
ufp_7200,exceptions,12
ufp_7200,hold_slack_ns,0.014064
ufp_7200,max_delays_ns,10.8366
ufp_7200,period_ns,0.8366
ufp_7200,power_mw,88.3806
ufp_7200,setup_slack_ns,0.026315
ufp_7200,synth_cells,29659
ufp_7200,timed_endpoints,28848
ufp_7200,wire_length_um,286249
ufp_eco1,bench_idle_end_ns,3352
ufp_eco1,bench_idle_start_ns,352
ufp_eco1,bench_isolated_mean_cycles,13.9
ufp_eco1,bench_isolated_worst_cycles,14.3
ufp_eco1,bench_peak_unreleased_flits,27
ufp_eco1,bench_port_beats_per_kcycle,999
ufp_eco1,bench_read_beats_per_kcycle,1000
ufp_eco1,bench_steady_end_ns,11366
ufp_eco1,bench_steady_start_ns,1954
ufp_eco1,cell_area_um2,5219.9
ufp_eco1,core_area_um2,20328.7
ufp_eco1,core_aspect_ratio,1.50116
ufp_eco1,die_area_um2,21604.7
ufp_eco1,excepted_endpoints,916
ufp_eco1,exceptions,12
ufp_eco1,hold_slack_ns,0.015932
ufp_eco1,max_delays_ns,10.9412
ufp_eco1,period_ns,0.94118
ufp_eco1,power_mw,87.8161
ufp_eco1,setup_slack_ns,0.052658
ufp_eco1,synth_cells,28729
ufp_eco1,timed_endpoints,28372
ufp_eco1,wire_length_um,263846
ufp_eco2,bench_idle_end_ns,3352
ufp_eco2,bench_idle_start_ns,352
ufp_eco2,bench_isolated_mean_cycles,13.9
ufp_eco2,bench_isolated_worst_cycles,14.3
ufp_eco2,bench_peak_unreleased_flits,30
ufp_eco2,bench_port_beats_per_kcycle,999
ufp_eco2,bench_read_beats_per_kcycle,1000
ufp_eco2,bench_steady_end_ns,11366
ufp_eco2,bench_steady_start_ns,1954
ufp_eco2,cell_area_um2,5301.97
ufp_eco2,core_area_um2,17586.5
ufp_eco2,core_aspect_ratio,1.50025
ufp_eco2,die_area_um2,18774.6
ufp_eco2,excepted_endpoints,916
ufp_eco2,exceptions,12
ufp_eco2,hold_slack_ns,0.013293
ufp_eco2,max_delays_ns,10.9412
ufp_eco2,period_ns,0.94118
ufp_eco2,power_mw,78.6994
ufp_eco2,setup_slack_ns,0.03607
ufp_eco2,synth_cells,28631
ufp_eco2,timed_endpoints,28402
ufp_eco2,wire_length_um,272175
ufp_r2,bench_idle_end_ns,3352
ufp_r2,bench_idle_start_ns,352
ufp_r2,bench_isolated_mean_cycles,13.9
ufp_r2,bench_isolated_worst_cycles,14.3
ufp_r2,bench_peak_unreleased_flits,24
ufp_r2,bench_port_beats_per_kcycle,1000
ufp_r2,bench_read_beats_per_kcycle,1000
ufp_r2,bench_steady_end_ns,11364
ufp_r2,bench_steady_start_ns,1952
ufp_r2,cell_area_um2,5604.87
ufp_r2,core_area_um2,17586.5
ufp_r2,core_aspect_ratio,1.50025
ufp_r2,die_area_um2,18774.6
ufp_r2,excepted_endpoints,916
ufp_r2,exceptions,12
ufp_r2,hold_slack_ns,0.014125
ufp_r2,max_delays_ns,10.9412
ufp_r2,period_ns,0.94118
ufp_r2,power_mw,76.6298
ufp_r2,setup_slack_ns,0.033825
ufp_r2,synth_cells,30226
ufp_r2,timed_endpoints,29828
ufp_r2,wire_length_um,268214
