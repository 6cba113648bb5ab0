.. ===========================================================================
.. r20_recovery.rst : area and power recovery of release 1.1
.. ===========================================================================

==========================================
r18 to r20: Area and Power Recovery
==========================================

1. Starting point
=================

Release 1.0 (run r17) passes sign-off, but of its 44,374 placed cells 9,906
are repair buffers and 2,170 are tie cells, and its workload power is
38.06 mW. The account of r17 (``r17_cell_account.rst``) gives the causes by
line. The runs below keep the frozen RTL (commit 22d8250) and the locked
testbench, and change the flow, the synthesis and the outline. Each change
names the account's line that it removes.

2. Correlation (lines A10 to A13, and the margins)
==================================================

Sign-off extracts once with the kit's nominal rules and reads the slow
corner with the wire capacitance times 1.12 and the fast corner times 0.88
(the ``*C_UNIT`` of its SPEF files). The flow read both corners at nominal.
The worst setup path of r17 was timed on r17's routed layout in three ways,
with the same constraints. The two timers (the flow's and OpenROAD's) agree
within 0.003 ns on one SPEF, so the rest of the difference is the extractor.

====================================  ===========  ===========
Worst setup path of r17, slow corner  Slack (ns)   Sign-off
====================================  ===========  ===========
Flow's extraction, nominal            +0.324       +0.082
Flow's extraction, scaled as sign-off -0.054       +0.082
====================================  ===========  ===========

Over the endpoints of the 2,000 worst paths of each group, the scaled flow
read the 200 worst setup ends 0.04 to 0.16 ns (median 0.12 ns) later than
sign-off, and was at most 0.045 ns kinder on any end. Over all 21,031 hold
ends it was at most 0.021 ns kinder (review finding 42), and within
0.005 ns on the 200 worst. The flow now scales its estimates and extracted
wires alike, and its margins come down to these figures (spec 7.7): setup
0.3 and 0.4 ns to 0.1 ns, hold 0.1 to 0.075 ns. On the layouts below the
flow's routed setup read 0.06 to 0.12 ns below sign-off's, and hold within
0.016 ns.

3. Tie cells (lines D1 to D8 and C3)
====================================

The placed repair gave every tied SRAM pin its own tie cell (2,168), and the
placer hung a tree of 366 buffers on the one constant net of synthesis that
holds the reset pins of 2,091 registers without a reset. The SRAM pins now
share tie cells before placement and the registers' pins after it, at most
eight a cell over 80 um, and the shared nets are kept from repair (review
findings 37 and 38). r20 has 592 ties and none of those buffers. The ties
check holds each tie to eight loads and 150 um of routed wire, and its two
bad cases fail it. On r20 the longest tie net routed in 131.5 um.

4. Clock gates (lines E1 to E9)
===============================

Synthesis puts a gate on each RTL enable of four to eight core-clock
registers, 302 gates in all, and the scan swap makes each an sg13g2_slgcp_1
with its test enable on scan_en (spec 7.5). Registers behind a gate rose
from 3,776 to 5,777 of the 7,210 on clk. The free enable registers, which
drew 9.8 mW in r17, are 176. Power of the registers fell from 18.90 to
10.99 mW. The placed netlist is proved equal to the RTL with the synthesis
hints, the routed one without them, and the scan flush passes.

5. Fanout trees (lines C1 and C2)
=================================

The placer strung scan_en's 7,972 sinks on 1,839 buffers and the core
reset's 5,085 on 1,307, and the reset's recovery path ran through some 60 of
them. Nets of more than 64 sinks now get trees clustered by place before the
repair (spec 7.7). On 23 nets 3,002 placer cells became 2,360, and repair
cells at the global route fell from 9,830 (r18) to 9,564 (r19).

6. Outline
==========

r18 ran on an outline sized for 823,000 um2 of cells and r19 routed
813,600 um2 on it (51.79%). The outline sized for that figure (r20) is
2,914.08 by 1,821.96 um, 5.309 mm2, and routed 820,408 um2 at 52.11%. The
spine narrowed from 632.96 to 619.52 um, and the global route after the tree
left 64 gcell edges over capacity, within the plan's 100 (r17: 492). The
flow's gate is now that 100.

7. Runs
=======

The integrated runs are given in the following table. Slacks are sign-off's
slack check (``--only slack,electrical,clocks``) on each layout, worst over
both modes and all corners.

=====  ==================================  ========  ========  =========  ======  =======
Run    Change                              Setup     Hold      Overflow   Util.   Cells
=====  ==================================  ========  ========  =========  ======  =======
r18    correlation, ties, clock gates      +0.496    +0.079    not kept   51.87%  40,570
r19    fanout trees, hold margin 0.075     +0.230    +0.106    183 edges  51.79%  40,325
r20    outline for 813,600 um2             +0.232    +0.112    64 edges   52.11%  40,445
=====  ==================================  ========  ========  =========  ======  =======

On r20, sign-off's power check read 29.31 mW and its static drop 0.050%,
and every project check passed (utilization, keep-out, macros, pins,
chains, layers, ties, insertion delay 1.664 to 1.999 ns, skew 0.335 ns).
The picture is ``r20_final.png``. Power by kind against r17 is given in the
following table (``r20_cell_account.rpt`` and ``r17_cell_account.rpt``).

==================  ==========  ==========
Kind                r17 (mW)    r20 (mW)
==================  ==========  ==========
Clock tree          9.026       7.490
Registers           18.897      10.993
Clock gates         0.556       1.241
Logic               1.364       1.322
Repair cells        1.808       1.855
Macros              6.409       6.408
Total               38.060      29.309
==================  ==========  ==========

8. The repair target
====================

The recovery's target of at most 7,000 repair and tie cells is missed:
r20 has 9,712 repair cells and 592 ties. The trees of scan_en and the core
reset alone take about 2,900 buffers for 13,057 pins under the fanout limit
of 8, and the head FIFO's write word feeds 257 pins a bit. Each attempt of
the following table was judged at the global route against a layout of the
same flow without it. Runs r18a to r18f are on r17's outline and the netlist
without clock gates.

=====  ==============================================  ===========  ===================================
Run    Attempt                                         Repair       Outcome
=====  ==============================================  ===========  ===================================
r18b   correlation and ties (the base of the others)   10,378       setup +0.101 ns after the tree
r18a   the placer keeps none of its buffers            7,958 at     repair_design put back 7,047;
                                                       the tree     setup -0.655 ns after the tree,
                                                                    overflow 966 at placement; dropped
r18c   slack beyond the target spent for area          10,074       hold +0.014 ns after the tree;
                                                                    not kept
r18d   power recovery at the global route              10,371       setup -0.253 ns; dropped
r18e   no setup repair at the global route             9,451        routed setup -0.261 ns; dropped
r18f   setup margin 0 at the global route              10,393       no gain; dropped
r19    fanout trees clustered by place                 9,564        kept
=====  ==============================================  ===========  ===================================

The row ``repair_cells`` of ``signoff/pending`` holds the miss.

9. Not run or not checked
=========================

The tie nets' antenna ratio was not computed on r20; the sign-off antenna
check and the router's passed. The flow's own hold margin rests on r17's
layout, not r20's. The sky130 reference keeps its multiplexers, since its
synthesis infers no clock gates (port record).
