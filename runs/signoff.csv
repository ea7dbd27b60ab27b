name,figure,value
pahrump_warp,bench_decode_cycles,510
pahrump_warp,bench_pixels_per_kcycle,996
pahrump_warp,bench_steep_pixels_per_kcycle,939
pahrump_warp,cell_area_um2,1.08346e+06
pahrump_warp,core_area_um2,3.25988e+06
pahrump_warp,die_area_um2,3.48381e+06
pahrump_warp,excepted_endpoints,337
pahrump_warp,exceptions,17
pahrump_warp,hold_slack_ns,-0.094305
pahrump_warp,max_delays_ns,49.0909
pahrump_warp,period_ns,9.0909
pahrump_warp,power_mw,37.8967
pahrump_warp,setup_slack_ns,-0.985253
pahrump_warp,synth_cells,99516
pahrump_warp,timed_endpoints,32824
pahrump_warp,wire_length_um,3.62921e+06
