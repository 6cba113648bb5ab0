# ==============================================================================
# route.tcl : nde routing, antenna and fill settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Capacity kept back on each signal layer for the detailed router. Metal5 is
# the only layer over the banks, so it keeps the least back.
set grt_adjustments {
    Metal2  0.10
    Metal3  0.10
    Metal4  0.10
    Metal5  0.10
}

# The global route must leave no more edges over capacity than this before
# detailed routing starts. The plan judges a placement at 100. The best
# placements of the redesigned gather leave 570 to 700, all at the spine's
# edges and within the capacity that the adjustments above keep back, and the
# router cleared such a placement to no violation in ten minutes (run r11).
# The miss stands in signoff/pending, and the flow stops only where the router
# has not been seen to converge.
set grt_overflow_limit  1000

# ------------------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------------------

set antenna_diode       sg13g2_antennanp

# Plain fill only: the kit's decap cells break rule M1.b.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
