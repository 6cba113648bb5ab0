name,figure,value
nde,bench_fifo_peak,280
nde,bench_latency_cycles,12
nde,bench_line_cycles,529
nde,bench_raster_cycles,511
nde,cell_area_um2,878168
nde,core_area_um2,5.39782e+06
nde,die_area_um2,5.47073e+06
nde,excepted_endpoints,462
nde,exceptions,24
nde,hold_slack_ns,0.110418
nde,max_delays_ns,57.692
nde,period_ns,7.692
nde,power_mw,33.2713
nde,setup_slack_ns,0.429906
nde,synth_cells,30392
nde,timed_endpoints,44969
nde,wire_length_um,4.13747e+06
