name,figure,value
tsa,bench_capture_window_end_ns,55018
tsa,bench_capture_window_start_ns,43312
tsa,bench_lanes,12
tsa,bench_search_cycles,43720
tsa,bench_search_window_end_ns,42117
tsa,bench_search_window_start_ns,546
tsa,cell_area_um2,17350.2
tsa,core_area_um2,46109.9
tsa,die_area_um2,47330.2
tsa,excepted_endpoints,380
tsa,exceptions,8
tsa,hold_slack_ns,0.008946
tsa,max_delays_ns,0.952
tsa,period_ns,0.952
tsa,power_mw,144.481
tsa,search_work,524640
tsa,setup_slack_ns,0.043818
tsa,synth_cells,122451
tsa,timed_endpoints,41174
tsa,wire_length_um,651622
