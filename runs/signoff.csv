name,figure,value
pdaf_part,bench_frame_cycles,1775
pdaf_part,bench_stream_stall_cycles,0
pdaf_part,cell_area_um2,9134.65
pdaf_part,core_area_um2,29025.9
pdaf_part,die_area_um2,29801.8
pdaf_part,excepted_endpoints,0
pdaf_part,exceptions,2
pdaf_part,hold_slack_ns,0.006186
pdaf_part,period_ns,1
pdaf_part,power_mw,43.3613
pdaf_part,setup_slack_ns,0.017477
pdaf_part,synth_cells,52069
pdaf_part,timed_endpoints,51375
pdaf_part,wire_length_um,335307
pdaf_top,bench_frame_cycles,1775
pdaf_top,bench_stream_stall_cycles,0
pdaf_top,cell_area_um2,7301.01
pdaf_top,core_area_um2,142340
pdaf_top,die_area_um2,142401
pdaf_top,excepted_endpoints,49
pdaf_top,exceptions,7
pdaf_top,hold_slack_ns,0.003263
pdaf_top,max_delays_ns,1
pdaf_top,multicycles,3
pdaf_top,period_ns,1
pdaf_top,power_mw,188.867
pdaf_top,setup_slack_ns,0.006987
pdaf_top,synth_cells,40907
pdaf_top,timed_endpoints,43466
pdaf_top,wire_length_um,470678
