# Clock of the latency check's offset case: the bank shares the flop's leaf.
create_clock -name clk -period 7.692 [get_ports clk]
