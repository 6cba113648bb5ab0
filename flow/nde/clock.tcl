# ==============================================================================
# clock.tcl : nde clock tree and repair settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# IHP's Liberty limits fanout to 8 on clock pins too, so a leaf drives at most
# eight sinks. The SRAMs' clock pins are sinks of the register tree, so no
# separate macro tree runs ahead of the flops. A leaf spans at most 100 um, so
# that its wire loads it no more than its eight clock pins do (0.02 pF).
# Without that bound leaves reached 740 um, and the tree came out two levels
# deeper and 0.26 ns later for 360 buffers fewer.
set cts_cluster_size     8
set cts_cluster_diameter 100
set cts_max_skew         0.15

# The clock gates (sg13g2_slgcp_1) are moved to their registers before the
# tree is built.
set cts_gate_master      sg13g2_slgcp_1
set cts_gate_output      GCLK

# Inner buffers drive eight inputs at most, well within a buf_8, so the
# largest buffer is left to the root and to long wires, and the two smallest,
# whose edges slow down most with wire, are left out.
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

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
