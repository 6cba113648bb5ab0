name,figure,value
nde,bench_fifo_peak,249
nde,bench_latency_cycles,12
nde,bench_line_cycles,529
nde,bench_raster_cycles,511
nde,cell_area_um2,834116
nde,core_area_um2,5.30356e+06
nde,die_area_um2,5.37582e+06
nde,excepted_endpoints,454
nde,exceptions,24
nde,hold_slack_ns,0.13078
nde,max_delays_ns,58.695
nde,period_ns,8.695
nde,power_mw,38.0605
nde,setup_slack_ns,0.082412
nde,synth_cells,31999
nde,timed_endpoints,42113
nde,wire_length_um,6.13604e+06
