name,figure,value
nde,bench_fifo_peak,280
nde,bench_latency_cycles,12
nde,bench_line_cycles,529
nde,bench_raster_cycles,511
nde,cell_area_um2,873768
nde,core_area_um2,5.39782e+06
nde,die_area_um2,5.47073e+06
nde,excepted_endpoints,462
nde,exceptions,24
nde,hold_slack_ns,0.112408
nde,max_delays_ns,57.692
nde,period_ns,7.692
nde,power_mw,32.8798
nde,setup_slack_ns,0.23229
nde,synth_cells,30311
nde,timed_endpoints,45033
nde,wire_length_um,3.97515e+06
nde_eco,bench_fifo_peak,249
nde_eco,bench_latency_cycles,12
nde_eco,bench_line_cycles,529
nde_eco,bench_raster_cycles,511
nde_eco,cell_area_um2,830678
nde_eco,core_area_um2,5.23752e+06
nde_eco,die_area_um2,5.30934e+06
nde_eco,excepted_endpoints,454
nde_eco,exceptions,24
nde_eco,hold_slack_ns,0.105281
nde_eco,max_delays_ns,58.695
nde_eco,period_ns,8.695
nde_eco,power_mw,30.2031
nde_eco,setup_slack_ns,0.1306
nde_eco,synth_cells,29559
nde_eco,timed_endpoints,42681
nde_eco,wire_length_um,5.85899e+06
