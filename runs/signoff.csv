name,figure,value
primula_cde,bench_frame_interval_cycles,256
primula_cde,cell_area_um2,9132.66
primula_cde,core_area_um2,38669.8
primula_cde,die_area_um2,40490.6
primula_cde,excepted_endpoints,168
primula_cde,exceptions,18
primula_cde,hold_slack_ns,0.006808
primula_cde,max_delays_ns,1
primula_cde,period_ns,1
primula_cde,power_mw,56.0207
primula_cde,setup_slack_ns,0.05337
primula_cde,synth_cells,49612
primula_cde,timed_endpoints,44476
primula_cde,wire_length_um,548869
