name,figure,value
lemur_rpd,bench_cycles,16925
lemur_rpd,bench_header_rate,1
lemur_rpd,cell_area_um2,16178.4
lemur_rpd,core_area_um2,60445.2
lemur_rpd,die_area_um2,62646.9
lemur_rpd,excepted_endpoints,34
lemur_rpd,exceptions,10
lemur_rpd,hold_slack_ns,0.003268
lemur_rpd,max_delays_ns,0.625
lemur_rpd,multicycles,3
lemur_rpd,period_ns,0.625
lemur_rpd,power_mw,158.477
lemur_rpd,setup_slack_ns,0.012397
lemur_rpd,synth_cells,73263
lemur_rpd,timed_endpoints,109573
lemur_rpd,wire_length_um,1.00523e+06
lemur_rpd_1g6,bench_cycles,16925
lemur_rpd_1g6,bench_header_rate,1
lemur_rpd_1g6,cell_area_um2,16178.4
lemur_rpd_1g6,core_area_um2,60445.2
lemur_rpd_1g6,die_area_um2,62646.9
lemur_rpd_1g6,excepted_endpoints,34
lemur_rpd_1g6,exceptions,10
lemur_rpd_1g6,hold_slack_ns,0.003268
lemur_rpd_1g6,max_delays_ns,0.625
lemur_rpd_1g6,multicycles,3
lemur_rpd_1g6,period_ns,0.625
lemur_rpd_1g6,power_mw,161.867
lemur_rpd_1g6,setup_slack_ns,0.012397
lemur_rpd_1g6,synth_cells,73263
lemur_rpd_1g6,timed_endpoints,109573
lemur_rpd_1g6,wire_length_um,1.00523e+06
lemur_rpd_eco,bench_cycles,16925
lemur_rpd_eco,bench_header_rate,1
lemur_rpd_eco,cell_area_um2,16054.4
lemur_rpd_eco,core_area_um2,60445.2
lemur_rpd_eco,die_area_um2,62646.9
lemur_rpd_eco,excepted_endpoints,34
lemur_rpd_eco,exceptions,10
lemur_rpd_eco,hold_slack_ns,0.002898
lemur_rpd_eco,max_delays_ns,0.689655
lemur_rpd_eco,multicycles,3
lemur_rpd_eco,period_ns,0.689655
lemur_rpd_eco,power_mw,146.733
lemur_rpd_eco,setup_slack_ns,0.020445
lemur_rpd_eco,synth_cells,73177
lemur_rpd_eco,timed_endpoints,109160
lemur_rpd_eco,wire_length_um,990141
lemur_rpd_narrow,bench_cycles,16925
lemur_rpd_narrow,bench_header_rate,1
lemur_rpd_narrow,cell_area_um2,16103.9
lemur_rpd_narrow,core_area_um2,55091.4
lemur_rpd_narrow,die_area_um2,57174.1
lemur_rpd_narrow,excepted_endpoints,34
lemur_rpd_narrow,exceptions,10
lemur_rpd_narrow,hold_slack_ns,0.003295
lemur_rpd_narrow,max_delays_ns,0.625
lemur_rpd_narrow,multicycles,3
lemur_rpd_narrow,period_ns,0.625
lemur_rpd_narrow,power_mw,161.294
lemur_rpd_narrow,setup_slack_ns,0.006825
lemur_rpd_narrow,synth_cells,73263
lemur_rpd_narrow,timed_endpoints,109537
lemur_rpd_narrow,wire_length_um,979036
