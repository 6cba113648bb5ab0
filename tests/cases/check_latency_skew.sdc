# Clock of the latency check's skew case: one flop on the port, one behind
# eight small buffers.
create_clock -name clk -period 8.695 [get_ports clk]
