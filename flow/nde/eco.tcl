# ==============================================================================
# eco.tcl : nde hold repair on the routed database
# ==============================================================================

# Sign-off extracts at each corner's extreme RC where this repair sees the
# nominal one, and hold into the SRAMs' pins moved by 0.06 ns between the
# two, so the routed repair keeps 0.1 ns in hand.
set eco_hold_margin  0.1

# Sign-off read the routed compensation paths 0.24 to 0.36 ns later than the
# flow's own extraction (runs r16 and r15), so the functional round repairs
# setup to a margin above that. On r16 it moved the worst path little, and the
# fix of those paths was in the RTL.
set eco_setup_margin 0.4
