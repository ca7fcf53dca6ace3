name,figure,value
orthez_mcd,bench_egress_cycles_per_packet,136
orthez_mcd,bench_first_copy_cycles,11
orthez_mcd,cell_area_um2,11806.6
orthez_mcd,core_area_um2,40646.7
orthez_mcd,die_area_um2,42512.9
orthez_mcd,excepted_endpoints,51902
orthez_mcd,exceptions,11
orthez_mcd,hold_slack_ns,0.011387
orthez_mcd,max_delays_ns,11.909
orthez_mcd,period_ns,0.909
orthez_mcd,power_mw,96.2799
orthez_mcd,setup_slack_ns,0.020115
orthez_mcd,synth_cells,62956
orthez_mcd,timed_endpoints,87064
orthez_mcd,wire_length_um,845111
