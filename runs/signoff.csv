name,figure,value
midge_pdec,bench_interval_cycles,2043
midge_pdec,bench_latency_cycles,2048
midge_pdec,cell_area_um2,7937.96
midge_pdec,core_area_um2,20990.2
midge_pdec,die_area_um2,22335.7
midge_pdec,excepted_endpoints,1522
midge_pdec,exceptions,10
midge_pdec,hold_slack_ns,0.011142
midge_pdec,max_delays_ns,11.25
midge_pdec,period_ns,1.25
midge_pdec,power_mw,57.9413
midge_pdec,setup_slack_ns,0.065445
midge_pdec,synth_cells,45511
midge_pdec,timed_endpoints,32448
midge_pdec,wire_length_um,416705
