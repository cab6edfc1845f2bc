name,figure,value
oleander_regen,bench_decoded_mbps,56.87
oleander_regen,bench_power_from_ns,5.04396e+06
oleander_regen,bench_power_to_ns,6.86298e+06
oleander_regen,cell_area_um2,1.31796e+06
oleander_regen,core_area_um2,5.50301e+06
oleander_regen,die_area_um2,9.9162e+06
oleander_regen,excepted_endpoints,1244
oleander_regen,exceptions,18
oleander_regen,hold_slack_ns,0.037431
oleander_regen,max_delays_ns,39.093
oleander_regen,period_ns,8.333
oleander_regen,power_mw,126.71
oleander_regen,setup_slack_ns,0.055815
oleander_regen,synth_cells,46977
oleander_regen,timed_endpoints,97545
oleander_regen,wire_length_um,4.34177e+06
