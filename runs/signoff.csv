name,figure,value
bseq_part,cell_area_um2,8406.33
bseq_part,core_area_um2,11622.6
bseq_part,die_area_um2,12314.3
bseq_part,excepted_endpoints,266
bseq_part,exceptions,24
bseq_part,hold_slack_ns,0.007406
bseq_part,max_delays_ns,1.16
bseq_part,period_ns,0.6779
bseq_part,setup_slack_ns,0.024651
bseq_part,synth_cells,43751
bseq_part,timed_endpoints,48602
bseq_part,wire_length_um,221719
bseq_top,cell_area_um2,9570.56
bseq_top,core_area_um2,88851.7
bseq_top,die_area_um2,92100.1
bseq_top,excepted_endpoints,24
bseq_top,exceptions,6
bseq_top,hold_slack_ns,0.008482
bseq_top,max_delays_ns,0.6
bseq_top,period_ns,0.6779
bseq_top,setup_slack_ns,0.006952
bseq_top,synth_cells,40157
bseq_top,timed_endpoints,65348
bseq_top,wire_length_um,676340
