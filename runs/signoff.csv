name,figure,value
nde,bench_fifo_peak,249
nde,bench_latency_cycles,13
nde,bench_line_cycles,530
nde,bench_raster_cycles,511
nde,cell_area_um2,746221
nde,core_area_um2,4.95756e+06
nde,die_area_um2,5.02743e+06
nde,excepted_endpoints,440
nde,exceptions,20
nde,hold_slack_ns,0.088535
nde,max_delays_ns,58.695
nde,period_ns,8.695
nde,power_mw,35.8594
nde,setup_slack_ns,0.262792
nde,synth_cells,28291
nde,timed_endpoints,38204
nde,wire_length_um,5.00275e+06
