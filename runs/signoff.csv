name,figure,value
nde,bench_fifo_peak,249
nde,bench_latency_cycles,12
nde,bench_line_cycles,529
nde,bench_raster_cycles,511
nde,cell_area_um2,820408
nde,core_area_um2,5.23752e+06
nde,die_area_um2,5.30934e+06
nde,excepted_endpoints,454
nde,exceptions,24
nde,hold_slack_ns,0.112452
nde,max_delays_ns,58.695
nde,period_ns,8.695
nde,power_mw,29.3094
nde,setup_slack_ns,0.231807
nde,synth_cells,29131
nde,timed_endpoints,42669
nde,wire_length_um,5.87748e+06
