name,figure,value
oleander_regen,bench_decoded_mbps,57.03
oleander_regen,cell_area_um2,1.33946e+06
oleander_regen,core_area_um2,5.50301e+06
oleander_regen,die_area_um2,9.9162e+06
oleander_regen,excepted_endpoints,1232
oleander_regen,exceptions,18
oleander_regen,hold_slack_ns,0.029387
oleander_regen,max_delays_ns,39.093
oleander_regen,period_ns,8.333
oleander_regen,power_mw,124.043
oleander_regen,setup_slack_ns,0.068956
oleander_regen,synth_cells,46797
oleander_regen,timed_endpoints,97467
oleander_regen,wire_length_um,4.29865e+06
