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
# A base pin that the held wires shut in frees every wire this close to it,
# even one on Metal5, at the next try.
set eco_shut_reach 1.0
# A patch wire longer than this is driven by a spare buffer within reach of
# its driver, since a size-1 spare loses about 1 ns a 300 um at the slow corner.
set eco_long_wire    150.0
set eco_buffer_reach 120.0
# A patch is cut at base nets of logic that arrive by this time at the slow
# corner, 70% of the period, and at registers otherwise, so that it is not
# hung on the end of a base path that has no room left.
set eco_late_arrival 6.0
# Nor at base nets with less slack than this, since a tap's wire slowed the
# raster_valid paths by up to 1.5 ns.
set eco_least_slack 0.3
# Calls of the detailed router in one try while shorts are left. Further
# calls left the same 15 shorts at the spine mouth (three calls tried).
set eco_route_calls 1
# Around a short that a try left, wires this close are freed at the next.
set eco_short_reach 15.0
# The mapping leaves this much of each path's time to the patch's wires,
# which run between modules 300 um apart, so that late inputs meet the
# fewest gates.
set eco_wire_allowance 1.5
# Registers rebuilt whole rather than mended at a net of their cone. The
# mend of rdata_held[8] at a base net passed the random values and failed the
# proof of the routed netlist against the patched RTL (the ID register's
# version bit).
set eco_whole_registers {u_regs.rdata_held[8]}
