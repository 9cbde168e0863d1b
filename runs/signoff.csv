name,figure,value
citron_bic,bench_cycles_per_block,128
citron_bic,bench_latency_cycles,336
citron_bic,cell_area_um2,12792.9
citron_bic,core_area_um2,22412.4
citron_bic,die_area_um2,23735.1
citron_bic,excepted_endpoints,3478
citron_bic,exceptions,23
citron_bic,hold_slack_ns,0.003661
citron_bic,max_delays_ns,6.954
citron_bic,period_ns,0.909
citron_bic,power_mw,88.7435
citron_bic,setup_slack_ns,0.082288
citron_bic,synth_cells,80191
citron_bic,timed_endpoints,68792
citron_bic,wire_length_um,343881
citron_bic_1200,bench_cycles_per_block,128
citron_bic_1200,bench_latency_cycles,336
citron_bic_1200,cell_area_um2,12792.9
citron_bic_1200,core_area_um2,22412.4
citron_bic_1200,die_area_um2,23735.1
citron_bic_1200,excepted_endpoints,3478
citron_bic_1200,exceptions,23
citron_bic_1200,hold_slack_ns,0.003661
citron_bic_1200,max_delays_ns,6.802
citron_bic_1200,period_ns,0.833
citron_bic_1200,power_mw,95.2848
citron_bic_1200,setup_slack_ns,0.008588
citron_bic_1200,synth_cells,80191
citron_bic_1200,timed_endpoints,68792
citron_bic_1200,wire_length_um,343881
citron_bic_eco1,bench_cycles_per_block,128
citron_bic_eco1,bench_latency_cycles,336
citron_bic_eco1,cell_area_um2,12188.2
citron_bic_eco1,core_area_um2,22412.4
citron_bic_eco1,die_area_um2,23735.1
citron_bic_eco1,excepted_endpoints,3466
citron_bic_eco1,exceptions,23
citron_bic_eco1,hold_slack_ns,0.001909
citron_bic_eco1,max_delays_ns,6.954
citron_bic_eco1,period_ns,0.909
citron_bic_eco1,power_mw,98.925
citron_bic_eco1,setup_slack_ns,0.010159
citron_bic_eco1,synth_cells,78451
citron_bic_eco1,timed_endpoints,67499
citron_bic_eco1,wire_length_um,336504
