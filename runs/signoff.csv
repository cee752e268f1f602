name,figure,value
fdmt_tile,bench_block_cycles,1788
fdmt_tile,cell_area_um2,377598
fdmt_tile,core_area_um2,569948
fdmt_tile,die_area_um2,583676
fdmt_tile,excepted_endpoints,0
fdmt_tile,exceptions,1
fdmt_tile,hold_slack_ns,0.050665
fdmt_tile,period_ns,8.51
fdmt_tile,power_mw,15.0247
fdmt_tile,setup_slack_ns,-1.00425
fdmt_tile,synth_cells,13741
fdmt_tile,timed_endpoints,20238
fdmt_tile,wire_length_um,1.20798e+06
