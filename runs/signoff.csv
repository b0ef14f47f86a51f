name,figure,value
rra,bench_read_latency_margin_ps,2144
rra,bench_return_lines_per_kcycle,800
rra,cell_area_um2,11838.2
rra,core_area_um2,26678.1
rra,die_area_um2,28441.9
rra,excepted_endpoints,14337
rra,exceptions,52
rra,hold_slack_ns,0.002092
rra,max_delays_ns,1.44
rra,period_ns,0.888889
rra,power_mw,202.132
rra,return_gbps,57.6
rra,setup_slack_ns,0.015132
rra,synth_cells,73033
rra,timed_endpoints,95935
rra,wire_length_um,655362
