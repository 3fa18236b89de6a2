name,figure,value
tge,bench_contiguous_request_gaps,0
tge,bench_cycles,17213
tge,bench_out_lines_per_kcycle,994
tge,bench_precharge_hints,61
tge,bench_req_per_kcycle,1000
tge,bench_trip_100_req_per_kcycle,618
tge,bench_trip_60_req_per_kcycle,1000
tge,cell_area_um2,6147.37
tge,core_area_um2,14374.7
tge,die_area_um2,14929.9
tge,excepted_endpoints,151
tge,exceptions,13
tge,hold_slack_ns,0.00317
tge,max_delays_ns,0.8888
tge,period_ns,0.8888
tge,power_mw,75.1612
tge,setup_slack_ns,0.003298
tge,synth_cells,34421
tge,timed_endpoints,36890
tge,wire_length_um,266316
