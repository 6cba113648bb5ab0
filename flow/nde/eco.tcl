# ==============================================================================
# eco.tcl : nde hold repair on the routed database
# ==============================================================================

# Sign-off extracts at each corner's extreme RC where this repair sees the
# nominal one, and hold into the SRAMs' pins moved by 0.06 ns between the
# two, so the routed repair keeps 0.1 ns in hand.
set eco_hold_margin  0.1
