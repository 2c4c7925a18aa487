name,figure,value
pcc,bench_downstream_words,5
pcc,bench_egress_words_per_pclk4,0.972
pcc,bench_lost_words,595
pcc,bench_offered_words_per_pclk4,0.977
pcc,bench_peak_fifo_words,72
pcc,bench_queue_stall_fifo_words,68
pcc,bench_stall_cycles,0
pcc,bench_stall_latency_pclk,1
pcc,bench_stall_pin_latency_pclk,18
pcc,bench_words_after_crossing,60
pcc,cell_area_um2,9000.69
pcc,core_area_um2,145991
pcc,die_area_um2,147832
pcc,excepted_endpoints,4588
pcc,exceptions,20
pcc,hold_slack_ns,0.011695
pcc,max_delays_ns,6.3666
pcc,multicycles,3
pcc,period_ns,0.6666
pcc,power_mw,353.845
pcc,setup_slack_ns,0.000325
pcc,synth_cells,15152
pcc,timed_endpoints,34989
pcc,wire_length_um,765187
pcc_lane,bench_downstream_words,5
pcc_lane,bench_egress_words_per_pclk4,0.972
pcc_lane,bench_lost_words,595
pcc_lane,bench_offered_words_per_pclk4,0.977
pcc_lane,bench_peak_fifo_words,72
pcc_lane,bench_queue_stall_fifo_words,68
pcc_lane,bench_stall_cycles,0
pcc_lane,bench_stall_latency_pclk,1
pcc_lane,bench_stall_pin_latency_pclk,18
pcc_lane,bench_words_after_crossing,60
pcc_lane,cell_area_um2,16778.4
pcc_lane,core_area_um2,24247.2
pcc_lane,die_area_um2,24930
pcc_lane,excepted_endpoints,476
pcc_lane,exceptions,14
pcc_lane,hold_slack_ns,0.007328
pcc_lane,max_delays_ns,5.3666
pcc_lane,period_ns,0.6666
pcc_lane,power_mw,28.4355
pcc_lane,setup_slack_ns,0.030511
pcc_lane,synth_cells,74680
pcc_lane,timed_endpoints,94500
pcc_lane,wire_length_um,958036
