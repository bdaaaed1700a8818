name,figure,value
tsa,bench_lanes,12
tsa,bench_search_cycles,43720
tsa,cell_area_um2,17193.2
tsa,core_area_um2,46138.2
tsa,die_area_um2,47359
tsa,excepted_endpoints,380
tsa,exceptions,8
tsa,hold_slack_ns,0.001125
tsa,max_delays_ns,0.952
tsa,period_ns,0.952
tsa,power_mw,143.867
tsa,search_work,524640
tsa,setup_slack_ns,0.038691
tsa,synth_cells,122272
tsa,timed_endpoints,41106
tsa,wire_length_um,647972
