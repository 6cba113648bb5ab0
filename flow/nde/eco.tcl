# ==============================================================================
# eco.tcl : nde hold repair on the routed database
# ==============================================================================

# With the corners scaled as sign-off's, the flow's extraction can read an
# end up to 0.045 ns kinder than sign-off for setup and 0.021 ns for hold
# (run r17's layout), so the routed repair aims at sign-off's 0.05 ns with
# that on top.
set eco_hold_margin  0.075
set eco_setup_margin 0.1

# Clock balance in the first functional round. The skew limit over the core
# clock's flops is 0.40 ns; the tree builder's own bound held only 0.425 ns on
# the routed layout with the spare flops among its sinks, while a tighter
# bound for the builder overflowed the global route (303 edges). So each
# leaf whose earliest flop lies more than the aim below the latest gets a
# buffer in front of its flops, once, on extracted wires.
set balance_clock  clk
set balance_aim    0.34
set balance_buffer sg13g2_buf_4

# SRAM offsets are trimmed in the same round on the extracted wires: one that
# is early by more than the aim beyond its stated offset gets a buffer of
# about 0.1 ns in front of its clock pins. Run r26's tree left three banks
# 0.10 ns beyond their 0.5 ns.
set macro_trim_aim    0.05
set macro_trim_buffer sg13g2_buf_2
