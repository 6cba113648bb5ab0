# ==============================================================================
# nde_synth.sdc : reset and test ports as synthesis times them
# ==============================================================================

# Synthesis gates an enable only where it can time the asynchronous clears of
# the registers to their clock, and it counts the bound on the reset ports in
# nde_func.sdc as an untimed path. For synthesis alone the resets and
# test_mode are therefore inputs of the core clock without that bound, while
# layout and sign-off keep it. The reset synchronizers of head_clk and
# reg_clk are then timed across clocks, and synthesis reports them as missed
# by about 0.2 ns.
unset_path_exceptions -from [get_ports {rst_n head_rst_n reg_rst_n}]
set_input_delay -clock clk 0.0 [get_ports {rst_n head_rst_n reg_rst_n test_mode}]
