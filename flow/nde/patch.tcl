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
# A tap's branch may end on any wire of the base net this much farther than
# the nearest one.
set eco_tap_reach 5.0
# Signal wires within this reach of a patch pin may be moved to reach it.
set eco_pin_reach 8.0
# A pin that the held wires shut in frees every wire this close to it that
# stays below Metal5, at the next try. A spare shut in twice is passed over.
set eco_shut_reach 1.0
# A patch wire longer than this is driven by a spare buffer within reach of
# its driver, since a size-1 spare loses about 1 ns a 300 um at the slow corner.
set eco_long_wire    150.0
set eco_buffer_reach 120.0
# A patch is cut at base nets of logic that arrive by this time at the slow
# corner, 70% of the period, and at registers otherwise, so that it is not
# hung on the end of a base path that has no room left.
set eco_late_arrival 6.0
# Nor at base nets with less slack than this, since a tap's branch to a
# module 300 um away adds up to 1 ns behind a size-1 driver at the slow
# corner (0.33 ns on a register decode with 118 fF more, in the first
# version of release 1.3).
set eco_least_slack 1.0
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
# Mends at a base net that the proof of the routed netlist found wrong,
# though the random values passed them, as REGISTER:NET
set eco_disproved_mends {u_regs.rdata_held[9]:_08309_}

# Timed refinement of the binding. Delays of the spare kinds at the slow
# corner, as intrinsic ns and ns a pF, fitted to the Liberty tables at
# 0.2 ns of input slew between 20 and 80 fF.
set eco_drive {
    sg13g2_inv_1    {0.11  4.6}
    sg13g2_nand2_1  {0.13  6.9}
    sg13g2_nor2_1   {0.13  9.1}
    sg13g2_nand3_1  {0.15 10.0}
    sg13g2_a21oi_1  {0.15  9.1}
    sg13g2_o21ai_1  {0.17 10.6}
    sg13g2_a22oi_1  {0.16  9.1}
    sg13g2_xor2_1   {0.19  9.1}
    sg13g2_xnor2_1  {0.15  9.1}
    sg13g2_mux2_1   {0.31  3.8}
    sg13g2_buf_2    {0.17  2.3}
}
# Routed wire of the slow corner's extraction (280 fF on 1,332 um in run
# r22) and an input pin, in pF
set eco_wire_cap 0.00021
set eco_pin_cap  0.003
# A base input's branch from its nearest copy, in ns a micron, as a size-1
# base driver takes it, and the reach from the gate of the spare inverter
# that a copy of the other polarity needs
set eco_branch_delay   0.0015
set eco_inverter_reach 250.0
# Share of a driver's output slew that its load's delay gains (about 0.4
# in the tables of the size-1 kinds) and output slew as 1.3 times the load
# part of the delay
set eco_slew_delay 0.4
# The search: reach of a move, steps, starting temperature in ns of
# shortfall, and the slack aimed at for each end of the patch, which covers
# the estimate's error on the slow paths of the first versions
set eco_refine_reach 450.0
set eco_refine_steps 3000
set eco_refine_heat  0.1
set eco_refine_aim   1.0
# Cost of a micron of patch wire or branch, in ns of shortfall
set eco_refine_wire  0.0005
