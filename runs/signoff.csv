name,figure,value
pahrump_warp,bench_decode_cycles,510
pahrump_warp,bench_pixels_per_kcycle,996
pahrump_warp,bench_steep_pixels_per_kcycle,939
pahrump_warp,cell_area_um2,1.14699e+06
pahrump_warp,core_area_um2,3.25988e+06
pahrump_warp,die_area_um2,3.48381e+06
pahrump_warp,excepted_endpoints,329
pahrump_warp,exceptions,17
pahrump_warp,hold_slack_ns,0.033644
pahrump_warp,max_delays_ns,49.0909
pahrump_warp,period_ns,9.0909
pahrump_warp,power_mw,38.393
pahrump_warp,setup_slack_ns,0.17753
pahrump_warp,synth_cells,99506
pahrump_warp,timed_endpoints,33041
pahrump_warp,wire_length_um,3.67501e+06
pahrump_warp_115,bench_decode_cycles,510
pahrump_warp_115,bench_pixels_per_kcycle,996
pahrump_warp_115,bench_steep_pixels_per_kcycle,939
pahrump_warp_115,cell_area_um2,1.14788e+06
pahrump_warp_115,core_area_um2,3.25988e+06
pahrump_warp_115,die_area_um2,3.48381e+06
pahrump_warp_115,eco_touched_pct,0.249684
pahrump_warp_115,excepted_endpoints,329
pahrump_warp_115,exceptions,17
pahrump_warp_115,hold_slack_ns,0.029749
pahrump_warp_115,max_delays_ns,48.6957
pahrump_warp_115,period_ns,8.6957
pahrump_warp_115,power_mw,39.9888
pahrump_warp_115,setup_slack_ns,0.126732
pahrump_warp_115,synth_cells,99506
pahrump_warp_115,timed_endpoints,33041
pahrump_warp_115,wire_length_um,3.67436e+06
