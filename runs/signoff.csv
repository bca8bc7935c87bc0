name,figure,value
bru,bench_eop_to_sop_cycles,14
bru,bench_frag_cycles,2
bru,bench_in_words_per_cycle,1
bru,bench_out_words_per_cycle,1
bru,cell_area_um2,1.2108e+06
bru,core_area_um2,4.4999e+06
bru,die_area_um2,4.58051e+06
bru,excepted_endpoints,7060
bru,exceptions,12
bru,hold_slack_ns,0.077062
bru,max_delays_ns,8
bru,period_ns,8.6956
bru,power_mw,31.8593
bru,setup_slack_ns,0.714563
bru,synth_cells,48280
bru,timed_endpoints,57696
bru,wire_length_um,4.38529e+06
bru_eco1,bench_eop_to_sop_cycles,14
bru_eco1,bench_frag_cycles,2
bru_eco1,bench_in_words_per_cycle,1
bru_eco1,bench_out_words_per_cycle,1
bru_eco1,cell_area_um2,1.33884e+06
bru_eco1,core_area_um2,4.4999e+06
bru_eco1,die_area_um2,4.58051e+06
bru_eco1,excepted_endpoints,6812
bru_eco1,exceptions,12
bru_eco1,hold_slack_ns,0.0827
bru_eco1,max_delays_ns,8
bru_eco1,period_ns,8.6956
bru_eco1,power_mw,56.6166
bru_eco1,setup_slack_ns,0.988162
bru_eco1,synth_cells,54885
bru_eco1,timed_endpoints,60153
bru_eco1,wire_length_um,4.4452e+06
