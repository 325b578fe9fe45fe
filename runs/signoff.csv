name,figure,value
eddy_engine,bench_bank_latency_cycles,5
eddy_engine,bench_bank_latency_spread_cycles,0
eddy_engine,bench_block_cycles,5333
eddy_engine,cell_area_um2,867641
eddy_engine,core_area_um2,2.41722e+06
eddy_engine,die_area_um2,2.46512e+06
eddy_engine,excepted_endpoints,0
eddy_engine,exceptions,6
eddy_engine,hold_slack_ns,0.08988
eddy_engine,period_ns,8.138
eddy_engine,power_mw,16.7274
eddy_engine,setup_slack_ns,0.500851
eddy_engine,synth_cells,35475
eddy_engine,timed_endpoints,74847
eddy_engine,wire_length_um,2.67858e+06
eddy_pic,bench_bank_latency_cycles,5
eddy_pic,bench_bank_latency_spread_cycles,0
eddy_pic,bench_block_cycles,5333
eddy_pic,cell_area_um2,1.02905e+06
eddy_pic,core_area_um2,1.41773e+07
eddy_pic,die_area_um2,1.42925e+07
eddy_pic,excepted_endpoints,282
eddy_pic,exceptions,18
eddy_pic,hold_slack_ns,0.075379
eddy_pic,max_delays_ns,28
eddy_pic,period_ns,8.138
eddy_pic,power_mw,112.51
eddy_pic,setup_slack_ns,0.368807
eddy_pic,synth_cells,37323
eddy_pic,timed_endpoints,72084
eddy_pic,wire_length_um,6.45343e+06
