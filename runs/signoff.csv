name,figure,value
dea-1g25-base,bench_cycles,82036
dea-1g25-base,bench_pixels_per_clock,1
dea-1g25-base,cell_area_um2,9017.82
dea-1g25-base,core_area_um2,72319.6
dea-1g25-base,die_area_um2,74754.1
dea-1g25-base,excepted_endpoints,0
dea-1g25-base,exceptions,2
dea-1g25-base,hold_slack_ns,0.0076
dea-1g25-base,period_ns,0.8
dea-1g25-base,power_mw,147.235
dea-1g25-base,setup_slack_ns,0.01556
dea-1g25-base,synth_cells,43781
dea-1g25-base,timed_endpoints,71344
dea-1g25-base,wire_length_um,502176
dea-1g25-errata-base,bench_cycles,82036
dea-1g25-errata-base,bench_pixels_per_clock,1
dea-1g25-errata-base,cell_area_um2,9101.11
dea-1g25-errata-base,core_area_um2,72319.6
dea-1g25-errata-base,die_area_um2,74754.1
dea-1g25-errata-base,excepted_endpoints,0
dea-1g25-errata-base,exceptions,2
dea-1g25-errata-base,hold_slack_ns,0.00729
dea-1g25-errata-base,period_ns,0.8
dea-1g25-errata-base,power_mw,147.166
dea-1g25-errata-base,setup_slack_ns,0.030265
dea-1g25-errata-base,synth_cells,44307
dea-1g25-errata-base,timed_endpoints,71588
dea-1g25-errata-base,wire_length_um,512418
dea-1g25-errata-narrow,bench_cycles,82036
dea-1g25-errata-narrow,bench_pixels_per_clock,1
dea-1g25-errata-narrow,cell_area_um2,9051.98
dea-1g25-errata-narrow,core_area_um2,66278.3
dea-1g25-errata-narrow,die_area_um2,68584.3
dea-1g25-errata-narrow,excepted_endpoints,0
dea-1g25-errata-narrow,exceptions,2
dea-1g25-errata-narrow,hold_slack_ns,0.008284
dea-1g25-errata-narrow,period_ns,0.8
dea-1g25-errata-narrow,power_mw,146.704
dea-1g25-errata-narrow,setup_slack_ns,0.027218
dea-1g25-errata-narrow,synth_cells,44307
dea-1g25-errata-narrow,timed_endpoints,71580
dea-1g25-errata-narrow,wire_length_um,502683
dea-1g25-lp-base,bench_cycles,82036
dea-1g25-lp-base,bench_pixels_per_clock,1
dea-1g25-lp-base,cell_area_um2,9002.55
dea-1g25-lp-base,core_area_um2,72319.6
dea-1g25-lp-base,die_area_um2,74754.1
dea-1g25-lp-base,excepted_endpoints,0
dea-1g25-lp-base,exceptions,2
dea-1g25-lp-base,hold_slack_ns,0.007873
dea-1g25-lp-base,period_ns,0.8
dea-1g25-lp-base,power_mw,128.288
dea-1g25-lp-base,setup_slack_ns,0.028147
dea-1g25-lp-base,synth_cells,41408
dea-1g25-lp-base,timed_endpoints,71832
dea-1g25-lp-base,wire_length_um,507136
dea-1g25-lp-errata-base,bench_cycles,82036
dea-1g25-lp-errata-base,bench_pixels_per_clock,1
dea-1g25-lp-errata-base,cell_area_um2,9026.94
dea-1g25-lp-errata-base,core_area_um2,72319.6
dea-1g25-lp-errata-base,die_area_um2,74754.1
dea-1g25-lp-errata-base,excepted_endpoints,0
dea-1g25-lp-errata-base,exceptions,2
dea-1g25-lp-errata-base,hold_slack_ns,0.006227
dea-1g25-lp-errata-base,period_ns,0.8
dea-1g25-lp-errata-base,power_mw,128.503
dea-1g25-lp-errata-base,setup_slack_ns,0.032523
dea-1g25-lp-errata-base,synth_cells,41880
dea-1g25-lp-errata-base,timed_endpoints,71892
dea-1g25-lp-errata-base,wire_length_um,512587
dea-1g25-lp-errata-narrow,bench_cycles,82036
dea-1g25-lp-errata-narrow,bench_pixels_per_clock,1
dea-1g25-lp-errata-narrow,cell_area_um2,9023.01
dea-1g25-lp-errata-narrow,core_area_um2,66278.3
dea-1g25-lp-errata-narrow,die_area_um2,68584.3
dea-1g25-lp-errata-narrow,excepted_endpoints,0
dea-1g25-lp-errata-narrow,exceptions,2
dea-1g25-lp-errata-narrow,hold_slack_ns,0.006097
dea-1g25-lp-errata-narrow,period_ns,0.8
dea-1g25-lp-errata-narrow,power_mw,128.292
dea-1g25-lp-errata-narrow,setup_slack_ns,0.032592
dea-1g25-lp-errata-narrow,synth_cells,41880
dea-1g25-lp-errata-narrow,timed_endpoints,71868
dea-1g25-lp-errata-narrow,wire_length_um,512131
dea-1g25-lp-narrow,bench_cycles,82036
dea-1g25-lp-narrow,bench_pixels_per_clock,1
dea-1g25-lp-narrow,cell_area_um2,8961.33
dea-1g25-lp-narrow,core_area_um2,66278.3
dea-1g25-lp-narrow,die_area_um2,68584.3
dea-1g25-lp-narrow,excepted_endpoints,0
dea-1g25-lp-narrow,exceptions,2
dea-1g25-lp-narrow,hold_slack_ns,0.006606
dea-1g25-lp-narrow,period_ns,0.8
dea-1g25-lp-narrow,power_mw,128.178
dea-1g25-lp-narrow,setup_slack_ns,0.021337
dea-1g25-lp-narrow,synth_cells,41408
dea-1g25-lp-narrow,timed_endpoints,71820
dea-1g25-lp-narrow,wire_length_um,508184
dea-1g25-m8-base,bench_cycles,82036
dea-1g25-m8-base,bench_pixels_per_clock,1
dea-1g25-m8-base,cell_area_um2,8961.77
dea-1g25-m8-base,core_area_um2,72319.6
dea-1g25-m8-base,die_area_um2,74754.1
dea-1g25-m8-base,excepted_endpoints,0
dea-1g25-m8-base,exceptions,2
dea-1g25-m8-base,hold_slack_ns,0.008135
dea-1g25-m8-base,period_ns,0.8
dea-1g25-m8-base,power_mw,106.247
dea-1g25-m8-base,setup_slack_ns,0.02252
dea-1g25-m8-base,synth_cells,41487
dea-1g25-m8-base,timed_endpoints,71672
dea-1g25-m8-base,wire_length_um,471584
dea-1g25-m8-errata-base,bench_cycles,82036
dea-1g25-m8-errata-base,bench_pixels_per_clock,1
dea-1g25-m8-errata-base,cell_area_um2,8942.29
dea-1g25-m8-errata-base,core_area_um2,72319.6
dea-1g25-m8-errata-base,die_area_um2,74754.1
dea-1g25-m8-errata-base,excepted_endpoints,0
dea-1g25-m8-errata-base,exceptions,2
dea-1g25-m8-errata-base,hold_slack_ns,0.007558
dea-1g25-m8-errata-base,period_ns,0.8
dea-1g25-m8-errata-base,power_mw,106.133
dea-1g25-m8-errata-base,setup_slack_ns,0.030805
dea-1g25-m8-errata-base,synth_cells,41844
dea-1g25-m8-errata-base,timed_endpoints,71692
dea-1g25-m8-errata-base,wire_length_um,468627
dea-1g25-m8-errata-narrow,bench_cycles,82036
dea-1g25-m8-errata-narrow,bench_pixels_per_clock,1
dea-1g25-m8-errata-narrow,cell_area_um2,8986.05
dea-1g25-m8-errata-narrow,core_area_um2,66278.3
dea-1g25-m8-errata-narrow,die_area_um2,68584.3
dea-1g25-m8-errata-narrow,excepted_endpoints,0
dea-1g25-m8-errata-narrow,exceptions,2
dea-1g25-m8-errata-narrow,hold_slack_ns,0.007049
dea-1g25-m8-errata-narrow,period_ns,0.8
dea-1g25-m8-errata-narrow,power_mw,106.127
dea-1g25-m8-errata-narrow,setup_slack_ns,0.021001
dea-1g25-m8-errata-narrow,synth_cells,41844
dea-1g25-m8-errata-narrow,timed_endpoints,71652
dea-1g25-m8-errata-narrow,wire_length_um,470629
dea-1g25-m8-narrow,bench_cycles,82036
dea-1g25-m8-narrow,bench_pixels_per_clock,1
dea-1g25-m8-narrow,cell_area_um2,8928.18
dea-1g25-m8-narrow,core_area_um2,66278.3
dea-1g25-m8-narrow,die_area_um2,68584.3
dea-1g25-m8-narrow,excepted_endpoints,0
dea-1g25-m8-narrow,exceptions,2
dea-1g25-m8-narrow,hold_slack_ns,0.006556
dea-1g25-m8-narrow,period_ns,0.8
dea-1g25-m8-narrow,power_mw,105.738
dea-1g25-m8-narrow,setup_slack_ns,0.03288
dea-1g25-m8-narrow,synth_cells,41487
dea-1g25-m8-narrow,timed_endpoints,71632
dea-1g25-m8-narrow,wire_length_um,465705
dea-1g25-metal-base,bench_cycles,82036
dea-1g25-metal-base,bench_pixels_per_clock,1
dea-1g25-metal-base,cell_area_um2,9092.95
dea-1g25-metal-base,core_area_um2,72319.6
dea-1g25-metal-base,die_area_um2,74754.1
dea-1g25-metal-base,excepted_endpoints,0
dea-1g25-metal-base,exceptions,2
dea-1g25-metal-base,hold_slack_ns,0.006516
dea-1g25-metal-base,period_ns,0.8
dea-1g25-metal-base,power_mw,147
dea-1g25-metal-base,setup_slack_ns,0.022187
dea-1g25-metal-base,synth_cells,43658
dea-1g25-metal-base,timed_endpoints,71550
dea-1g25-metal-base,wire_length_um,506534
dea-1g25-metal-narrow,bench_cycles,82036
dea-1g25-metal-narrow,bench_pixels_per_clock,1
dea-1g25-metal-narrow,cell_area_um2,9094.42
dea-1g25-metal-narrow,core_area_um2,66278.3
dea-1g25-metal-narrow,die_area_um2,68584.3
dea-1g25-metal-narrow,excepted_endpoints,0
dea-1g25-metal-narrow,exceptions,2
dea-1g25-metal-narrow,hold_slack_ns,0.00674
dea-1g25-metal-narrow,period_ns,0.8
dea-1g25-metal-narrow,power_mw,147.849
dea-1g25-metal-narrow,setup_slack_ns,0.028763
dea-1g25-metal-narrow,synth_cells,43658
dea-1g25-metal-narrow,timed_endpoints,71558
dea-1g25-metal-narrow,wire_length_um,508043
dea-1g25-narrow,bench_cycles,82036
dea-1g25-narrow,bench_pixels_per_clock,1
dea-1g25-narrow,cell_area_um2,8920.55
dea-1g25-narrow,core_area_um2,66278.3
dea-1g25-narrow,die_area_um2,68584.3
dea-1g25-narrow,excepted_endpoints,0
dea-1g25-narrow,exceptions,2
dea-1g25-narrow,hold_slack_ns,0.006965
dea-1g25-narrow,period_ns,0.8
dea-1g25-narrow,power_mw,146.316
dea-1g25-narrow,setup_slack_ns,0.016289
dea-1g25-narrow,synth_cells,43781
dea-1g25-narrow,timed_endpoints,71344
dea-1g25-narrow,wire_length_um,501907
dea-1g25-spare-base,bench_cycles,82036
dea-1g25-spare-base,bench_pixels_per_clock,1
dea-1g25-spare-base,cell_area_um2,9092.95
dea-1g25-spare-base,core_area_um2,72319.6
dea-1g25-spare-base,die_area_um2,74754.1
dea-1g25-spare-base,excepted_endpoints,0
dea-1g25-spare-base,exceptions,2
dea-1g25-spare-base,hold_slack_ns,0.006573
dea-1g25-spare-base,period_ns,0.8
dea-1g25-spare-base,power_mw,146.996
dea-1g25-spare-base,setup_slack_ns,0.022205
dea-1g25-spare-base,synth_cells,43781
dea-1g25-spare-base,timed_endpoints,71544
dea-1g25-spare-base,wire_length_um,504485
dea-1g25-spare-narrow,bench_cycles,82036
dea-1g25-spare-narrow,bench_pixels_per_clock,1
dea-1g25-spare-narrow,cell_area_um2,9094.42
dea-1g25-spare-narrow,core_area_um2,66278.3
dea-1g25-spare-narrow,die_area_um2,68584.3
dea-1g25-spare-narrow,excepted_endpoints,0
dea-1g25-spare-narrow,exceptions,2
dea-1g25-spare-narrow,hold_slack_ns,0.006572
dea-1g25-spare-narrow,period_ns,0.8
dea-1g25-spare-narrow,power_mw,147.848
dea-1g25-spare-narrow,setup_slack_ns,0.028828
dea-1g25-spare-narrow,synth_cells,43781
dea-1g25-spare-narrow,timed_endpoints,71552
dea-1g25-spare-narrow,wire_length_um,506409
dea-base,bench_cycles,82036
dea-base,bench_pixels_per_clock,1
dea-base,cell_area_um2,8971.42
dea-base,core_area_um2,72319.6
dea-base,die_area_um2,74754.1
dea-base,excepted_endpoints,0
dea-base,exceptions,2
dea-base,hold_slack_ns,0.007475
dea-base,period_ns,0.88889
dea-base,power_mw,137.446
dea-base,setup_slack_ns,0.048953
dea-base,synth_cells,43528
dea-base,timed_endpoints,71344
dea-base,wire_length_um,508465
dea-eco-base,bench_cycles,82036
dea-eco-base,bench_pixels_per_clock,1
dea-eco-base,cell_area_um2,8971.98
dea-eco-base,core_area_um2,72319.6
dea-eco-base,die_area_um2,74754.1
dea-eco-base,excepted_endpoints,0
dea-eco-base,exceptions,2
dea-eco-base,hold_slack_ns,0.007826
dea-eco-base,period_ns,0.88889
dea-eco-base,power_mw,137.447
dea-eco-base,setup_slack_ns,0.048232
dea-eco-base,synth_cells,43500
dea-eco-base,timed_endpoints,71344
dea-eco-base,wire_length_um,508832
dea-eco-narrow,bench_cycles,82036
dea-eco-narrow,bench_pixels_per_clock,1
dea-eco-narrow,cell_area_um2,8962.46
dea-eco-narrow,core_area_um2,66278.3
dea-eco-narrow,die_area_um2,68584.3
dea-eco-narrow,excepted_endpoints,0
dea-eco-narrow,exceptions,2
dea-eco-narrow,hold_slack_ns,0.008456
dea-eco-narrow,period_ns,0.88889
dea-eco-narrow,power_mw,137.112
dea-eco-narrow,setup_slack_ns,0.029302
dea-eco-narrow,synth_cells,43500
dea-eco-narrow,timed_endpoints,71344
dea-eco-narrow,wire_length_um,495027
dea-hw10,bench_cycles,90232
dea-hw10,bench_pixels_per_clock,1
dea-hw10,cell_area_um2,11779.4
dea-hw10,core_area_um2,91937.5
dea-hw10,die_area_um2,94694.7
dea-hw10,excepted_endpoints,0
dea-hw10,exceptions,2
dea-hw10,hold_slack_ns,0.007843
dea-hw10,period_ns,0.88889
dea-hw10,power_mw,176.043
dea-hw10,setup_slack_ns,0.034171
dea-hw10,synth_cells,56942
dea-hw10,timed_endpoints,95836
dea-hw10,wire_length_um,658993
dea-hw10-errata,bench_cycles,90232
dea-hw10-errata,bench_pixels_per_clock,1
dea-hw10-errata,cell_area_um2,11840.5
dea-hw10-errata,core_area_um2,91961.8
dea-hw10-errata,die_area_um2,94719.4
dea-hw10-errata,excepted_endpoints,0
dea-hw10-errata,exceptions,2
dea-hw10-errata,hold_slack_ns,0.005756
dea-hw10-errata,period_ns,0.88889
dea-hw10-errata,power_mw,176.286
dea-hw10-errata,setup_slack_ns,0.031658
dea-hw10-errata,synth_cells,57284
dea-hw10-errata,timed_endpoints,95872
dea-hw10-errata,wire_length_um,661272
dea-narrow,bench_cycles,82036
dea-narrow,bench_pixels_per_clock,1
dea-narrow,cell_area_um2,8961.84
dea-narrow,core_area_um2,66278.3
dea-narrow,die_area_um2,68584.3
dea-narrow,excepted_endpoints,0
dea-narrow,exceptions,2
dea-narrow,hold_slack_ns,0.008456
dea-narrow,period_ns,0.88889
dea-narrow,power_mw,137.111
dea-narrow,setup_slack_ns,0.029534
dea-narrow,synth_cells,43528
dea-narrow,timed_endpoints,71344
dea-narrow,wire_length_um,494665
