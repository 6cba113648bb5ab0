# Clock of the latency check's bad case: forty small buffers in a row.
create_clock -name clk -period 8.695 [get_ports clk]
