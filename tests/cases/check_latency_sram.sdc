# Clock of the latency check's SRAM case: the bank's clock pin is left open.
create_clock -name clk -period 8.695 [get_ports clk]
