name,figure,value
midge_pdec,bench_interval_cycles,2043
midge_pdec,bench_latency_cycles,2048
midge_pdec,cell_area_um2,8050.96
midge_pdec,core_area_um2,20990.2
midge_pdec,die_area_um2,22335.7
midge_pdec,excepted_endpoints,1528
midge_pdec,exceptions,10
midge_pdec,hold_slack_ns,0.01069
midge_pdec,max_delays_ns,11.25
midge_pdec,period_ns,1.25
midge_pdec,power_mw,58.1608
midge_pdec,setup_slack_ns,0.079047
midge_pdec,synth_cells,46482
midge_pdec,timed_endpoints,32464
midge_pdec,wire_length_um,416750
midge_pdec_final,bench_interval_cycles,2043
midge_pdec_final,bench_latency_cycles,2048
midge_pdec_final,cell_area_um2,8348.67
midge_pdec_final,core_area_um2,20990.2
midge_pdec_final,die_area_um2,22335.7
midge_pdec_final,excepted_endpoints,1586
midge_pdec_final,exceptions,10
midge_pdec_final,hold_slack_ns,0.01149
midge_pdec_final,max_delays_ns,11.25
midge_pdec_final,period_ns,1.25
midge_pdec_final,power_mw,58.3569
midge_pdec_final,setup_slack_ns,0.058983
midge_pdec_final,synth_cells,48046
midge_pdec_final,timed_endpoints,33828
midge_pdec_final,wire_length_um,439529
midge_pdec_final_1ghz,bench_interval_cycles,2043
midge_pdec_final_1ghz,bench_latency_cycles,2048
midge_pdec_final_1ghz,cell_area_um2,8349.81
midge_pdec_final_1ghz,core_area_um2,20990.2
midge_pdec_final_1ghz,die_area_um2,22335.7
midge_pdec_final_1ghz,excepted_endpoints,1600
midge_pdec_final_1ghz,exceptions,10
midge_pdec_final_1ghz,hold_slack_ns,0.012602
midge_pdec_final_1ghz,max_delays_ns,11
midge_pdec_final_1ghz,period_ns,1
midge_pdec_final_1ghz,power_mw,72.5493
midge_pdec_final_1ghz,setup_slack_ns,0.042397
midge_pdec_final_1ghz,synth_cells,47683
midge_pdec_final_1ghz,timed_endpoints,33831
midge_pdec_final_1ghz,wire_length_um,426563
midge_pdec_final_eco1,bench_interval_cycles,2043
midge_pdec_final_eco1,bench_latency_cycles,2048
midge_pdec_final_eco1,cell_area_um2,8348.67
midge_pdec_final_eco1,core_area_um2,20990.2
midge_pdec_final_eco1,die_area_um2,22335.7
midge_pdec_final_eco1,excepted_endpoints,1596
midge_pdec_final_eco1,exceptions,10
midge_pdec_final_eco1,hold_slack_ns,0.01149
midge_pdec_final_eco1,max_delays_ns,11.25
midge_pdec_final_eco1,period_ns,1.25
midge_pdec_final_eco1,power_mw,58.3587
midge_pdec_final_eco1,setup_slack_ns,0.058983
midge_pdec_final_eco1,synth_cells,48238
midge_pdec_final_eco1,timed_endpoints,33824
midge_pdec_final_eco1,wire_length_um,439927
midge_pdec_l8,bench_interval_cycles,2043
midge_pdec_l8,bench_latency_cycles,2048
midge_pdec_l8,cell_area_um2,11784.7
midge_pdec_l8,core_area_um2,29831.2
midge_pdec_l8,die_area_um2,31417.2
midge_pdec_l8,excepted_endpoints,1672
midge_pdec_l8,exceptions,10
midge_pdec_l8,hold_slack_ns,0.009799
midge_pdec_l8,max_delays_ns,11.25
midge_pdec_l8,period_ns,1.25
midge_pdec_l8,power_mw,73.167
midge_pdec_l8,setup_slack_ns,0.071767
midge_pdec_l8,synth_cells,68410
midge_pdec_l8,timed_endpoints,42032
midge_pdec_l8,wire_length_um,694323
midge_pdec_l8_eco1,bench_interval_cycles,2043
midge_pdec_l8_eco1,bench_latency_cycles,2048
midge_pdec_l8_eco1,cell_area_um2,11891.4
midge_pdec_l8_eco1,core_area_um2,29831.2
midge_pdec_l8_eco1,die_area_um2,31417.2
midge_pdec_l8_eco1,excepted_endpoints,1738
midge_pdec_l8_eco1,exceptions,10
midge_pdec_l8_eco1,hold_slack_ns,0.009796
midge_pdec_l8_eco1,max_delays_ns,11.25
midge_pdec_l8_eco1,period_ns,1.25
midge_pdec_l8_eco1,power_mw,73.2918
midge_pdec_l8_eco1,setup_slack_ns,0.062329
midge_pdec_l8_eco1,synth_cells,69648
midge_pdec_l8_eco1,timed_endpoints,42350
midge_pdec_l8_eco1,wire_length_um,712526
