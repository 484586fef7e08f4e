name,figure,value
lemur_rpd,bench_cycles,16911
lemur_rpd,bench_header_rate,1
lemur_rpd,cell_area_um2,16149.7
lemur_rpd,core_area_um2,60308.8
lemur_rpd,die_area_um2,62508.2
lemur_rpd,excepted_endpoints,34
lemur_rpd,exceptions,10
lemur_rpd,hold_slack_ns,0.009578
lemur_rpd,max_delays_ns,0.689655
lemur_rpd,multicycles,3
lemur_rpd,period_ns,0.689655
lemur_rpd,power_mw,146.309
lemur_rpd,setup_slack_ns,0.001666
lemur_rpd,synth_cells,72921
lemur_rpd,timed_endpoints,109108
lemur_rpd,wire_length_um,1.07251e+06
