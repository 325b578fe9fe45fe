name,figure,value
eddy_engine,bench_bank_latency_cycles,5
eddy_engine,bench_bank_latency_spread_cycles,0
eddy_engine,bench_block_cycles,5333
eddy_engine,cell_area_um2,856088
eddy_engine,core_area_um2,2.41722e+06
eddy_engine,die_area_um2,2.46512e+06
eddy_engine,excepted_endpoints,0
eddy_engine,exceptions,6
eddy_engine,hold_slack_ns,0.029308
eddy_engine,period_ns,8.138
eddy_engine,power_mw,16.1555
eddy_engine,setup_slack_ns,0.61733
eddy_engine,synth_cells,35216
eddy_engine,timed_endpoints,74568
eddy_engine,wire_length_um,2.66128e+06
eddy_pic,bench_bank_latency_cycles,5
eddy_pic,bench_bank_latency_spread_cycles,0
eddy_pic,bench_block_cycles,5333
eddy_pic,cell_area_um2,1.00368e+06
eddy_pic,core_area_um2,1.41773e+07
eddy_pic,die_area_um2,1.42925e+07
eddy_pic,excepted_endpoints,286
eddy_pic,exceptions,18
eddy_pic,hold_slack_ns,0.040287
eddy_pic,max_delays_ns,28
eddy_pic,period_ns,8.138
eddy_pic,power_mw,110.228
eddy_pic,setup_slack_ns,0.14596
eddy_pic,synth_cells,37284
eddy_pic,timed_endpoints,72411
eddy_pic,wire_length_um,6.06781e+06
