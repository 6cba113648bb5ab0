# ==============================================================================
# insertion_no_arrival.sdc : a clock that reaches no register
# ==============================================================================

create_clock -name clk -period 8.695 [get_ports clk]

# The clock port is held at 0, so the flop is still clocked by clk but no
# edge arrives at its clock pin.
set_case_analysis 0 [get_ports clk]
