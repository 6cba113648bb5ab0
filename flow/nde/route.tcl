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

# The global route, as the stage's repair and incremental route leave it,
# must have no more gcell edges over capacity than the plan's judge of a
# placement before detailed routing starts. Release 1.0 left 492 at the
# spine's edges and ran with a gate of 1,000. The fanout trees and the
# smaller tree of repair buffers of release 1.1 leave 64 (run r20).
set grt_overflow_limit  100

# Setup repair on the global routes aims at 0.3 ns. Run r29's worst gather
# path read +0.206 ns here and -0.371 ns on the routed wires, because its
# a22oi_1 drove 0.054 pF of extracted wire where the estimate gave 0.035 pF.
set grt_setup_margin    0.3

# ------------------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------------------

set antenna_diode       sg13g2_antennanp

# Plain fill only: the kit's decap cells break rule M1.b.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
