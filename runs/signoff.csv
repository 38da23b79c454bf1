name,figure,value
primula_cde,bench_frame_interval_cycles,256
primula_cde,cell_area_um2,8999.43
primula_cde,core_area_um2,38667.5
primula_cde,die_area_um2,40492.9
primula_cde,die_aspect_ratio,2
primula_cde,excepted_endpoints,170
primula_cde,exceptions,20
primula_cde,hold_slack_ns,0.010973
primula_cde,max_delays_ns,1
primula_cde,period_ns,1
primula_cde,power_mw,41.4684
primula_cde,setup_slack_ns,0.072995
primula_cde,synth_cells,50362
primula_cde,timed_endpoints,44508
primula_cde,wire_length_um,530070
primula_cde-eco,bench_frame_interval_cycles,256
primula_cde-eco,cell_area_um2,8925.03
primula_cde-eco,core_area_um2,38667.5
primula_cde-eco,die_area_um2,40492.9
primula_cde-eco,die_aspect_ratio,2
primula_cde-eco,excepted_endpoints,166
primula_cde-eco,exceptions,18
primula_cde-eco,hold_slack_ns,0.011443
primula_cde-eco,max_delays_ns,1
primula_cde-eco,period_ns,1
primula_cde-eco,power_mw,55.5962
primula_cde-eco,setup_slack_ns,0.03082
primula_cde-eco,synth_cells,49794
primula_cde-eco,timed_endpoints,44482
primula_cde-eco,wire_length_um,524604
primula_cde_1g1,bench_frame_interval_cycles,256
primula_cde_1g1,cell_area_um2,8999.43
primula_cde_1g1,core_area_um2,38667.5
primula_cde_1g1,die_area_um2,40492.9
primula_cde_1g1,die_aspect_ratio,2
primula_cde_1g1,excepted_endpoints,170
primula_cde_1g1,exceptions,20
primula_cde_1g1,hold_slack_ns,0.010973
primula_cde_1g1,max_delays_ns,1.909
primula_cde_1g1,period_ns,0.909
primula_cde_1g1,power_mw,43.4011
primula_cde_1g1,setup_slack_ns,0.040995
primula_cde_1g1,synth_cells,50362
primula_cde_1g1,timed_endpoints,44508
primula_cde_1g1,wire_length_um,530070
primula_cde_4k,bench_frame_interval_cycles,1024
primula_cde_4k,cell_area_um2,9050.74
primula_cde_4k,core_area_um2,57315.9
primula_cde_4k,die_area_um2,59533.2
primula_cde_4k,die_aspect_ratio,2
primula_cde_4k,excepted_endpoints,176
primula_cde_4k,exceptions,20
primula_cde_4k,hold_slack_ns,0.012184
primula_cde_4k,max_delays_ns,1
primula_cde_4k,period_ns,1
primula_cde_4k,power_mw,42.0589
primula_cde_4k,setup_slack_ns,0.024951
primula_cde_4k,synth_cells,50351
primula_cde_4k,timed_endpoints,45180
primula_cde_4k,wire_length_um,541864
primula_cde_compact,bench_frame_interval_cycles,256
primula_cde_compact,cell_area_um2,9002.42
primula_cde_compact,core_area_um2,30715
primula_cde_compact,die_area_um2,32344.4
primula_cde_compact,die_aspect_ratio,2
primula_cde_compact,excepted_endpoints,170
primula_cde_compact,exceptions,20
primula_cde_compact,hold_slack_ns,0.009871
primula_cde_compact,max_delays_ns,1
primula_cde_compact,period_ns,1
primula_cde_compact,power_mw,41.45
primula_cde_compact,setup_slack_ns,0.027993
primula_cde_compact,synth_cells,50362
primula_cde_compact,timed_endpoints,44508
primula_cde_compact,wire_length_um,551994
