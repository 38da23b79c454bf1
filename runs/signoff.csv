name,figure,value
primula_cde,bench_frame_interval_cycles,256
primula_cde,cell_area_um2,8925.03
primula_cde,core_area_um2,38667.5
primula_cde,die_area_um2,40492.9
primula_cde,die_aspect_ratio,2
primula_cde,excepted_endpoints,166
primula_cde,exceptions,18
primula_cde,hold_slack_ns,0.011443
primula_cde,max_delays_ns,1
primula_cde,period_ns,1
primula_cde,power_mw,55.5906
primula_cde,setup_slack_ns,0.044133
primula_cde,synth_cells,49612
primula_cde,timed_endpoints,44476
primula_cde,wire_length_um,522484
