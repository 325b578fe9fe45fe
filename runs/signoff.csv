name,figure,value
eddy_engine,bench_bank_latency_cycles,5
eddy_engine,bench_bank_latency_spread_cycles,0
eddy_engine,bench_block_cycles,5324
eddy_engine,cell_area_um2,944511
eddy_engine,core_area_um2,2.56597e+06
eddy_engine,die_area_um2,2.61549e+06
eddy_engine,excepted_endpoints,0
eddy_engine,exceptions,6
eddy_engine,hold_slack_ns,0.090121
eddy_engine,period_ns,8.138
eddy_engine,power_mw,32.7359
eddy_engine,setup_slack_ns,0.419286
eddy_engine,synth_cells,38843
eddy_engine,timed_endpoints,84849
eddy_engine,wire_length_um,2.64357e+06
eddy_pic,bench_bank_latency_cycles,5
eddy_pic,bench_bank_latency_spread_cycles,0
eddy_pic,bench_block_cycles,5324
eddy_pic,cell_area_um2,903756
eddy_pic,core_area_um2,1.50328e+07
eddy_pic,die_area_um2,1.51513e+07
eddy_pic,excepted_endpoints,286
eddy_pic,exceptions,18
eddy_pic,hold_slack_ns,0.086964
eddy_pic,max_delays_ns,28
eddy_pic,period_ns,8.138
eddy_pic,power_mw,184.168
eddy_pic,setup_slack_ns,0.232491
eddy_pic,synth_cells,36934
eddy_pic,timed_endpoints,72297
eddy_pic,wire_length_um,6.20298e+06
