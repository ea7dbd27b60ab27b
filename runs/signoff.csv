name,figure,value
pahrump_warp,bench_decode_cycles,510
pahrump_warp,bench_pixels_per_kcycle,996
pahrump_warp,bench_steep_pixels_per_kcycle,939
pahrump_warp,cell_area_um2,1.13101e+06
pahrump_warp,core_area_um2,3.25988e+06
pahrump_warp,die_area_um2,3.48381e+06
pahrump_warp,excepted_endpoints,337
pahrump_warp,exceptions,17
pahrump_warp,hold_slack_ns,0.030118
pahrump_warp,max_delays_ns,49.0909
pahrump_warp,period_ns,9.0909
pahrump_warp,power_mw,37.8048
pahrump_warp,setup_slack_ns,0.150653
pahrump_warp,synth_cells,98793
pahrump_warp,timed_endpoints,33051
pahrump_warp,wire_length_um,3.5834e+06
pahrump_warp_115,bench_decode_cycles,510
pahrump_warp_115,bench_pixels_per_kcycle,996
pahrump_warp_115,bench_steep_pixels_per_kcycle,939
pahrump_warp_115,cell_area_um2,1.13107e+06
pahrump_warp_115,core_area_um2,3.25988e+06
pahrump_warp_115,die_area_um2,3.48381e+06
pahrump_warp_115,eco_touched_pct,0.0224991
pahrump_warp_115,excepted_endpoints,337
pahrump_warp_115,exceptions,17
pahrump_warp_115,hold_slack_ns,0.030114
pahrump_warp_115,max_delays_ns,48.6957
pahrump_warp_115,period_ns,8.6957
pahrump_warp_115,power_mw,39.376
pahrump_warp_115,setup_slack_ns,0.024655
pahrump_warp_115,synth_cells,98793
pahrump_warp_115,timed_endpoints,33051
pahrump_warp_115,wire_length_um,3.58434e+06
