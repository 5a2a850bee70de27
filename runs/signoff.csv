name,figure,value
tallapoosa_sd,bench_bist_cycles,5127
tallapoosa_sd,bench_cycles_per_vector,7.999
tallapoosa_sd,cell_area_um2,21793
tallapoosa_sd,core_area_um2,64833.6
tallapoosa_sd,die_area_um2,67097.6
tallapoosa_sd,excepted_endpoints,12
tallapoosa_sd,exceptions,3
tallapoosa_sd,hold_slack_ns,0.009028
tallapoosa_sd,max_delays_ns,0.4
tallapoosa_sd,period_ns,0.714
tallapoosa_sd,power_mw,170.102
tallapoosa_sd,setup_slack_ns,0.008612
tallapoosa_sd,synth_cells,117325
tallapoosa_sd,timed_endpoints,194078
tallapoosa_sd,wire_length_um,1.06797e+06
