name,figure,value
fdmt_tile,bench_block_cycles,1788
fdmt_tile,cell_area_um2,383219
fdmt_tile,core_area_um2,569948
fdmt_tile,die_area_um2,583676
fdmt_tile,excepted_endpoints,0
fdmt_tile,exceptions,1
fdmt_tile,hold_slack_ns,0.034223
fdmt_tile,period_ns,8.51
fdmt_tile,power_mw,14.9371
fdmt_tile,setup_slack_ns,0.163596
fdmt_tile,synth_cells,13741
fdmt_tile,timed_endpoints,20238
fdmt_tile,wire_length_um,1.21965e+06
fdmt_top,bench_block_cycles,1788
fdmt_top,cell_area_um2,735012
fdmt_top,core_area_um2,1.56733e+07
fdmt_top,die_area_um2,1.60288e+07
fdmt_top,excepted_endpoints,1072
fdmt_top,exceptions,15
fdmt_top,hold_slack_ns,0.050103
fdmt_top,max_delays_ns,68.51
fdmt_top,period_ns,8.51
fdmt_top,power_mw,227.941
fdmt_top,setup_slack_ns,0.000249
fdmt_top,synth_cells,19079
fdmt_top,timed_endpoints,41257
fdmt_top,wire_length_um,9.85369e+06
