name,figure,value
dea-base,bench_cycles,82036
dea-base,bench_pixels_per_clock,1
dea-base,cell_area_um2,8920.06
dea-base,core_area_um2,72199
dea-base,die_area_um2,74630.9
dea-base,excepted_endpoints,0
dea-base,exceptions,2
dea-base,hold_slack_ns,0.000774
dea-base,period_ns,0.88889
dea-base,power_mw,137.839
dea-base,setup_slack_ns,0.011029
dea-base,synth_cells,43104
dea-base,timed_endpoints,71256
dea-base,wire_length_um,499808
dea-narrow,bench_cycles,82036
dea-narrow,bench_pixels_per_clock,1
dea-narrow,cell_area_um2,8779.78
dea-narrow,core_area_um2,66168.7
dea-narrow,die_area_um2,68472.3
dea-narrow,excepted_endpoints,0
dea-narrow,exceptions,2
dea-narrow,hold_slack_ns,0.00716
dea-narrow,period_ns,0.88889
dea-narrow,power_mw,137.16
dea-narrow,setup_slack_ns,0.037865
dea-narrow,synth_cells,43104
dea-narrow,timed_endpoints,71256
dea-narrow,wire_length_um,499776
