# ==============================================================================
# clock.tcl : nde clock tree and repair settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# IHP's Liberty limits fanout to 8 on clock pins too, so a leaf drives at most
# eight sinks. The SRAMs' clock pins are sinks of the register tree, each on a
# leaf of its own beside the bank's read registers, so no separate macro tree
# runs ahead of the flops.
set cts_cluster_size    8
set cts_max_skew        0.15

# The trunk from the north pin to channel A runs about 1.6 mm. The largest
# buffer at the root and in the tree keeps its stages few: with the library's
# own choice the latest flop came 0.5 ns later, close to the limit.
set cts_root_buffer     sg13g2_buf_16
set cts_tree_buffer     sg13g2_buf_16

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

# Hold into the SRAMs' data and address pins is padded by 0.1 ns, because
# their views give hold at one corner only and a smaller margin left misses at
# sign-off.
set cts_setup_margin    0.0
set cts_hold_margin     0.1

# Scan enable and test mode are left free while repairing, so that the shift
# paths from each flop to the next get hold repair along with the functional
# ones. Sign-off holds them by case analysis in each mode.
set repair_free_ports   {scan_en test_mode}
