name,figure,value
pdaf_part,bench_frame_cycles,1775
pdaf_part,bench_stream_stall_cycles,0
pdaf_part,cell_area_um2,9089.07
pdaf_part,core_area_um2,29025.9
pdaf_part,die_area_um2,29801.8
pdaf_part,excepted_endpoints,0
pdaf_part,exceptions,3
pdaf_part,hold_slack_ns,0.001949
pdaf_part,period_ns,1
pdaf_part,power_mw,46.8688
pdaf_part,setup_slack_ns,-0.00665
pdaf_part,synth_cells,52065
pdaf_part,timed_endpoints,41493
pdaf_part,wire_length_um,332997
