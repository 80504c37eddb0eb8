name,figure,value
bseq_part,bench_records_per_cycle,1
bseq_part,bench_start_latency_max,16
bseq_part,bench_start_latency_min,16
bseq_part,cell_area_um2,8409.15
bseq_part,core_area_um2,11622.6
bseq_part,die_area_um2,12314.3
bseq_part,excepted_endpoints,302
bseq_part,exceptions,28
bseq_part,hold_slack_ns,0.006531
bseq_part,max_delays_ns,1.16
bseq_part,period_ns,0.6779
bseq_part,power_mw,20.5296
bseq_part,setup_slack_ns,0.018509
bseq_part,synth_cells,44112
bseq_part,timed_endpoints,48674
bseq_part,wire_length_um,217857
bseq_part-metal,bench_records_per_cycle,1
bseq_part-metal,bench_start_latency_max,16
bseq_part-metal,bench_start_latency_min,16
bseq_part-metal,cell_area_um2,8500.94
bseq_part-metal,core_area_um2,11622.6
bseq_part-metal,die_area_um2,12314.3
bseq_part-metal,excepted_endpoints,302
bseq_part-metal,exceptions,28
bseq_part-metal,hold_slack_ns,0.006562
bseq_part-metal,max_delays_ns,1.16
bseq_part-metal,period_ns,0.6779
bseq_part-metal,power_mw,20.6554
bseq_part-metal,setup_slack_ns,0.018451
bseq_part-metal,synth_cells,55943
bseq_part-metal,timed_endpoints,48768
bseq_part-metal,wire_length_um,219288
bseq_part-spare,bench_records_per_cycle,1
bseq_part-spare,bench_start_latency_max,16
bseq_part-spare,bench_start_latency_min,16
bseq_part-spare,cell_area_um2,8500.94
bseq_part-spare,core_area_um2,11622.6
bseq_part-spare,die_area_um2,12314.3
bseq_part-spare,excepted_endpoints,302
bseq_part-spare,exceptions,28
bseq_part-spare,hold_slack_ns,0.006562
bseq_part-spare,max_delays_ns,1.16
bseq_part-spare,period_ns,0.6779
bseq_part-spare,power_mw,20.6522
bseq_part-spare,setup_slack_ns,0.018451
bseq_part-spare,synth_cells,44112
bseq_part-spare,timed_endpoints,48762
bseq_part-spare,wire_length_um,218771
bseq_top,bench_records_per_cycle,1
bseq_top,bench_start_latency_max,16
bseq_top,bench_start_latency_min,16
bseq_top,cell_area_um2,10610.9
bseq_top,core_area_um2,88851.7
bseq_top,die_area_um2,92100.1
bseq_top,excepted_endpoints,40
bseq_top,exceptions,6
bseq_top,hold_slack_ns,0.008627
bseq_top,max_delays_ns,0.6
bseq_top,period_ns,0.6779
bseq_top,power_mw,250.484
bseq_top,setup_slack_ns,0.013212
bseq_top,start_latency_spread,0
bseq_top,synth_cells,51016
bseq_top,timed_endpoints,69248
bseq_top,wire_length_um,793332
bseq_top-cut,bench_records_per_cycle,1
bseq_top-cut,bench_start_latency_max,16
bseq_top-cut,bench_start_latency_min,16
bseq_top-cut,cell_area_um2,10472.4
bseq_top-cut,core_area_um2,88851.7
bseq_top-cut,die_area_um2,92100.1
bseq_top-cut,excepted_endpoints,40
bseq_top-cut,exceptions,6
bseq_top-cut,hold_slack_ns,0.004601
bseq_top-cut,max_delays_ns,0.6
bseq_top-cut,period_ns,0.6779
bseq_top-cut,power_mw,251.528
bseq_top-cut,setup_slack_ns,0.023094
bseq_top-cut,start_latency_spread,0
bseq_top-cut,synth_cells,48366
bseq_top-cut,timed_endpoints,68422
bseq_top-cut,wire_length_um,758478
bseq_top-eco,bench_records_per_cycle,1
bseq_top-eco,bench_start_latency_max,16
bseq_top-eco,bench_start_latency_min,16
bseq_top-eco,cell_area_um2,9138.95
bseq_top-eco,core_area_um2,88851.7
bseq_top-eco,die_area_um2,92100.1
bseq_top-eco,excepted_endpoints,40
bseq_top-eco,exceptions,6
bseq_top-eco,hold_slack_ns,0.008426
bseq_top-eco,max_delays_ns,0.6
bseq_top-eco,period_ns,0.6779
bseq_top-eco,power_mw,247.356
bseq_top-eco,setup_slack_ns,0.012044
bseq_top-eco,start_latency_spread,0
bseq_top-eco,synth_cells,42375
bseq_top-eco,timed_endpoints,64638
bseq_top-eco,wire_length_um,684738
bseq_top-metal,bench_records_per_cycle,1
bseq_top-metal,bench_start_latency_max,16
bseq_top-metal,bench_start_latency_min,16
bseq_top-metal,cell_area_um2,10851.9
bseq_top-metal,core_area_um2,88851.7
bseq_top-metal,die_area_um2,92100.1
bseq_top-metal,excepted_endpoints,40
bseq_top-metal,exceptions,6
bseq_top-metal,hold_slack_ns,0.007976
bseq_top-metal,max_delays_ns,0.6
bseq_top-metal,period_ns,0.6779
bseq_top-metal,power_mw,251.152
bseq_top-metal,setup_slack_ns,0.013296
bseq_top-metal,start_latency_spread,0
bseq_top-metal,synth_cells,62582
bseq_top-metal,timed_endpoints,68200
bseq_top-metal,wire_length_um,728984
bseq_top-spare,bench_records_per_cycle,1
bseq_top-spare,bench_start_latency_max,16
bseq_top-spare,bench_start_latency_min,16
bseq_top-spare,cell_area_um2,11327.4
bseq_top-spare,core_area_um2,88851.7
bseq_top-spare,die_area_um2,92100.1
bseq_top-spare,excepted_endpoints,40
bseq_top-spare,exceptions,6
bseq_top-spare,hold_slack_ns,0.007894
bseq_top-spare,max_delays_ns,0.6
bseq_top-spare,period_ns,0.6779
bseq_top-spare,power_mw,251.426
bseq_top-spare,setup_slack_ns,0.01231
bseq_top-spare,start_latency_spread,0
bseq_top-spare,synth_cells,51016
bseq_top-spare,timed_endpoints,69586
bseq_top-spare,wire_length_um,804470
