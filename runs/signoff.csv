name,figure,value
bru,bench_eop_to_sop_cycles,14
bru,bench_frag_cycles,2
bru,bench_in_words_per_cycle,1
bru,bench_out_words_per_cycle,1
bru,cell_area_um2,1.33884e+06
bru,core_area_um2,4.4999e+06
bru,die_area_um2,4.58051e+06
bru,excepted_endpoints,6810
bru,exceptions,12
bru,hold_slack_ns,0.0827
bru,max_delays_ns,8
bru,period_ns,8.6956
bru,power_mw,56.6022
bru,setup_slack_ns,0.988162
bru,synth_cells,55044
bru,timed_endpoints,60149
bru,wire_length_um,4.44237e+06
