name,figure,value
orthez_mcd,bench_egress_cycles_per_packet,136
orthez_mcd,bench_first_copy_cycles,11
orthez_mcd,cell_area_um2,12137.9
orthez_mcd,core_area_um2,40646.7
orthez_mcd,die_area_um2,42512.9
orthez_mcd,excepted_endpoints,248
orthez_mcd,exceptions,10
orthez_mcd,hold_slack_ns,0.010417
orthez_mcd,max_delays_ns,1.909
orthez_mcd,period_ns,0.909
orthez_mcd,power_mw,96.4973
orthez_mcd,setup_slack_ns,0.020328
orthez_mcd,synth_cells,62755
orthez_mcd,timed_endpoints,69578
orthez_mcd,wire_length_um,830188
