# ==============================================================================
# patch.tcl : nde functional ECO settings
# ==============================================================================

# A functional ECO routes its nets on Metal2 to Metal4, so that Metal5, which
# crosses the SRAMs, and the TopMetal1 grid keep the base's masks.
set eco_max_layer Metal4
set eco_max_level 4
# A patch input takes a spare buffer on a full net rather than a free net
# this much farther away.
set eco_split_gap 100.0
# Signal wires within this reach of a patch pin may be moved to reach it.
set eco_pin_reach 8.0
