# ==============================================================================
# eco.tcl : nde hold repair on the routed database
# ==============================================================================

# With the corners scaled as sign-off's, the flow's extraction can read an
# end up to 0.045 ns kinder than sign-off for setup and 0.021 ns for hold
# (run r17's layout), so the routed repair aims at sign-off's 0.05 ns with
# that on top.
set eco_hold_margin  0.075
set eco_setup_margin 0.1
