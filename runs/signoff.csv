name,figure,value
pdec,bench_alloc_cycles_per_page,1
pdec,bench_alloc_free_to_grant_cycles,1
pdec,bench_codeword_interval_cycles,856.47
pdec,bench_cycles,69771
pdec,bench_engines,3
pdec,bench_sorter_round_trip_cycles,7
pdec,cell_area_um2,19202
pdec,core_area_um2,57759.7
pdec,die_area_um2,65741
pdec,engine_cycles_per_codeword,2569.41
pdec,excepted_endpoints,636
pdec,exceptions,10
pdec,hold_slack_ns,0.004778
pdec,max_delays_ns,1.111
pdec,period_ns,1.111
pdec,power_mw,90.7885
pdec,setup_slack_ns,0.031954
pdec,synth_cells,106540
pdec,timed_endpoints,87308
pdec,wire_length_um,2.7837e+06
pdec-feco,bench_alloc_cycles_per_page,1
pdec-feco,bench_alloc_free_to_grant_cycles,1
pdec-feco,bench_codeword_interval_cycles,856.47
pdec-feco,bench_cycles,69815
pdec-feco,bench_engines,3
pdec-feco,bench_sorter_round_trip_cycles,7
pdec-feco,cell_area_um2,19229
pdec-feco,core_area_um2,57759.7
pdec-feco,die_area_um2,65741
pdec-feco,engine_cycles_per_codeword,2569.41
pdec-feco,excepted_endpoints,636
pdec-feco,exceptions,10
pdec-feco,hold_slack_ns,0.005503
pdec-feco,max_delays_ns,1.111
pdec-feco,period_ns,1.111
pdec-feco,power_mw,90.7941
pdec-feco,setup_slack_ns,0.031983
pdec-feco,synth_cells,107305
pdec-feco,timed_endpoints,87446
pdec-feco,wire_length_um,2.78691e+06
