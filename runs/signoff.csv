name,figure,value
pcc,bench_downstream_words,5
pcc,bench_egress_words_per_pclk4,0.972
pcc,bench_lost_words,596
pcc,bench_offered_words_per_pclk4,0.977
pcc,bench_peak_fifo_words,72
pcc,bench_queue_stall_fifo_words,68
pcc,bench_stall_cycles,0
pcc,bench_stall_latency_pclk,1
pcc,bench_stall_pin_latency_pclk,18
pcc,bench_words_after_crossing,60
pcc,cell_area_um2,8696.55
pcc,core_area_um2,142884
pcc,die_area_um2,144705
pcc,excepted_endpoints,4588
pcc,exceptions,20
pcc,hold_slack_ns,0.008823
pcc,max_delays_ns,6.3666
pcc,multicycles,3
pcc,period_ns,0.6666
pcc,power_mw,352.735
pcc,setup_slack_ns,0.014773
pcc,synth_cells,15152
pcc,timed_endpoints,34989
pcc,wire_length_um,746400
pcc_lane,bench_downstream_words,5
pcc_lane,bench_egress_words_per_pclk4,0.972
pcc_lane,bench_lost_words,596
pcc_lane,bench_offered_words_per_pclk4,0.977
pcc_lane,bench_peak_fifo_words,72
pcc_lane,bench_queue_stall_fifo_words,68
pcc_lane,bench_stall_cycles,0
pcc_lane,bench_stall_latency_pclk,1
pcc_lane,bench_stall_pin_latency_pclk,18
pcc_lane,bench_words_after_crossing,60
pcc_lane,cell_area_um2,16274.4
pcc_lane,core_area_um2,23622
pcc_lane,die_area_um2,24296
pcc_lane,excepted_endpoints,476
pcc_lane,exceptions,14
pcc_lane,hold_slack_ns,0.004722
pcc_lane,max_delays_ns,5.3666
pcc_lane,period_ns,0.6666
pcc_lane,power_mw,28.2788
pcc_lane,setup_slack_ns,0.017983
pcc_lane,synth_cells,71774
pcc_lane,timed_endpoints,92446
pcc_lane,wire_length_um,942496
