name,figure,value
eddy_engine,bench_bank_latency_cycles,5
eddy_engine,bench_bank_latency_spread_cycles,0
eddy_engine,bench_block_cycles,7387
eddy_engine,cell_area_um2,1.1447e+06
eddy_engine,core_area_um2,3.17844e+06
eddy_engine,die_area_um2,3.23396e+06
eddy_engine,excepted_endpoints,0
eddy_engine,exceptions,6
eddy_engine,hold_slack_ns,0.068347
eddy_engine,period_ns,8.138
eddy_engine,power_mw,41.1923
eddy_engine,setup_slack_ns,0.599244
eddy_engine,synth_cells,44723
eddy_engine,timed_endpoints,106179
eddy_engine,wire_length_um,3.11781e+06
