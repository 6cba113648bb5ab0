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
# detailed routing starts.
set grt_overflow_limit  100

# ------------------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------------------

set antenna_diode       sg13g2_antennanp

# Plain fill only: the kit's decap cells break rule M1.b.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
