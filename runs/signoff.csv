name,figure,value
tallapoosa_sd,bench_bist_cycles,5127
tallapoosa_sd,bench_cycles_per_vector,7.999
tallapoosa_sd,cell_area_um2,22499.8
tallapoosa_sd,core_area_um2,68938.2
tallapoosa_sd,die_area_um2,71272.1
tallapoosa_sd,excepted_endpoints,12
tallapoosa_sd,exceptions,3
tallapoosa_sd,hold_slack_ns,0.00773
tallapoosa_sd,max_delays_ns,0.4
tallapoosa_sd,period_ns,0.714
tallapoosa_sd,power_mw,297.264
tallapoosa_sd,setup_slack_ns,0.009858
tallapoosa_sd,synth_cells,122913
tallapoosa_sd,timed_endpoints,198455
tallapoosa_sd,wire_length_um,1.10235e+06
