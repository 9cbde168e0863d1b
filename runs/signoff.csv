name,figure,value
citron_bic,bench_cycles_per_block,128
citron_bic,bench_latency_cycles,336
citron_bic,cell_area_um2,12283.4
citron_bic,core_area_um2,22412.4
citron_bic,die_area_um2,23735.1
citron_bic,excepted_endpoints,3466
citron_bic,exceptions,23
citron_bic,hold_slack_ns,0.008903
citron_bic,max_delays_ns,6.954
citron_bic,period_ns,0.909
citron_bic,power_mw,86.9418
citron_bic,setup_slack_ns,0.012951
citron_bic,synth_cells,75614
citron_bic,timed_endpoints,67631
citron_bic,wire_length_um,339485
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
