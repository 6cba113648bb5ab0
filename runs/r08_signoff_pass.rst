.. ===========================================================================
.. r08_signoff_pass.rst : larger clock buffers, first passing sign-off
.. ===========================================================================

======================================
r08: Clock Buffers and Sign-off Passed
======================================

1. Cause and fix
================

On r07's placement the tree builder took the library's own buffers, 14
levels deep, and the latest clk arrival reached 2.88 ns against the limit of
3.0 ns. Trials of the tree alone on that placement gave the following
latest arrivals at the slow corner, on estimated wires.

=============================================  ================  ==========
Tree options (clusters of 8 throughout)        Arrival (ns)      Skew (ns)
=============================================  ================  ==========
Skew bound 0.15 ns (r07)                       1.99 to 2.53      0.536
No skew bound                                  0.82 to 1.99      1.169
Skew bound 0.3 ns                              1.84 to 2.47      0.629
Buffers every 150 um                           2.47 to 3.03      0.562
Buffers every 300 um                           1.98 to 2.34      0.359
Buffers every 500 um                           1.77 to 2.27      0.500
Largest buffer in the tree                     1.68 to 2.20      0.526
Largest buffer in the tree, every 300 um       2.31 to 2.75      0.445
Largest buffer at the root and in the tree     1.63 to 2.06      0.430
=============================================  ================  ==========

Without a skew bound the tree is shallow but spreads by 1.2 ns, which the
port registers (0.5 ns allowed) cannot take. The builder's result moves by
half a nanosecond between neighbouring settings, so the choice rests on the
routed block's own figures below. ``flow/nde/clock.tcl`` now names
sg13g2_buf_16 for the root and the tree, with the bound kept at 0.15 ns.

2. Run
======

``make final`` at commit d9450f6 built the block, and ``signoff run
signoff/nde.toml --record`` ran every check in 71 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 170 s
   PASS  clocks       22 of 22 items passed, 344 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  lvs          11 of 11 items passed, 1105 s
   PASS  drc          3 of 3 items passed, 4279 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on the same build: the seven layout checks
(``make checks-final``, latest clk arrival 2.21 ns), the scan flush through
all eight chains, the reset check and the foreign-cell check.

3. Figures
==========

The table compares r06, r07 and r08.

==========================  ===============  ===============  ===============
Figure                      r06              r07              r08
==========================  ===============  ===============  ===============
Setup slack (sign-off)      +0.691 ns        not run          +0.263 ns
Hold slack (sign-off)       +0.087 ns        not run          +0.089 ns
Latest clk arrival, slow    2.20 ns          2.88 ns          2.21 ns
Mean clk arrival, slow      1.612 ns         not run          1.755 ns
Port register skew, clk     0.314 ns         not run          0.431 ns
Static IR drop, worst rail  0.171%           not run          0.138%
DRC markers                 520 (NW.b1)      0 (n-well, by    0
                                             hand)
LVS                         clean            not run          clean
Placed cells                39,574           not kept         39,148
==========================  ===============  ===============  ===============

The setup slack lies on the gather's pull selection into the lanes'
pixel windows (``u_gather.pull_slot[0]`` to
``u_gather.g_lane[3].u_lane.pixel_window[0][4][1]``), which r06 met by
0.69 ns. The port skew of clk is within its 0.5 ns but closer than in r06.
The DRC ran the kit's main and extra rules, density aside. The SRAMs are
the kit's black boxes in both decks.

.. image:: r08_final.png
