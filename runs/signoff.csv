name,figure,value
arosa_ppe,bench_lanes,2
arosa_ppe,bench_load_end_ns,184420
arosa_ppe,bench_subband_cycles,16757
arosa_ppe,cell_area_um2,13704.1
arosa_ppe,core_area_um2,46214.1
arosa_ppe,die_area_um2,47536.8
arosa_ppe,excepted_endpoints,456
arosa_ppe,exceptions,10
arosa_ppe,hold_slack_ns,0.010949
arosa_ppe,max_delays_ns,0.78125
arosa_ppe,period_ns,0.78125
arosa_ppe,power_mw,110.765
arosa_ppe,setup_slack_ns,0.015857
arosa_ppe,subband_overrun_cycles,-931
arosa_ppe,synth_cells,77836
arosa_ppe,timed_endpoints,66162
arosa_ppe,wire_length_um,666479
arosa_ppe_compact,bench_lanes,2
arosa_ppe_compact,bench_load_end_ns,184420
arosa_ppe_compact,bench_subband_cycles,16757
arosa_ppe_compact,cell_area_um2,13702.4
arosa_ppe_compact,core_area_um2,39121.6
arosa_ppe_compact,die_area_um2,40339.4
arosa_ppe_compact,excepted_endpoints,456
arosa_ppe_compact,exceptions,10
arosa_ppe_compact,hold_slack_ns,0.016166
arosa_ppe_compact,max_delays_ns,0.78125
arosa_ppe_compact,period_ns,0.78125
arosa_ppe_compact,power_mw,110.551
arosa_ppe_compact,setup_slack_ns,0.016832
arosa_ppe_compact,subband_overrun_cycles,-931
arosa_ppe_compact,synth_cells,77836
arosa_ppe_compact,timed_endpoints,66090
arosa_ppe_compact,wire_length_um,672664
