.. ===========================================================================
.. r07_well_gap.rst : well gap between bank rows and closed array ends
.. ===========================================================================

============================================
r07: Well Gap at the Seam, Array Ends Closed
============================================

1. Run
======

The upper bank rows moved 3.78 um north, to 5.22 um above the lower ones,
for NW.b1. Nothing else changed, yet the global route after the clock tree
stopped the flow at its overflow limit:

.. code-block:: text

   [INFO GRT-9010] 451 gcell edges exceed the adjusted capacity by 576 tracks;
   all have free tracks.
   Error: run_grt.tcl, 31 global route: 231 gcell edges over capacity,
   limit 100

2. Diagnosis and fix
====================

The crowded edges lay in two strips of 10 um or less: between the bank rows
and the die's west edge, and between the east column and the keep-out. The
nets were bank read data and the raster's write words, which the router led
from channel A to channel B past the ends of the rows instead of through the
spine. Vertical routing (Metal2, Metal4) is now closed in those strips beside
the bank rows, as an obstruction of the floorplan.

3. Result
=========

The flow then ran through with 13 edges one track over at global route, no
router marker, setup at +0.674 ns and hold at +0.100 ns in the flow's own
extraction. The kit's n-well rules, run by hand on this GDS, left no marker
(377 s). The clock tree, however, came out 0.6 ns later than in r06:

.. code-block:: text

   [INFO CTS-0901]  Latency 1990.2 - 2526.3 ps, skew 536.0 ps
   CHECK latency PASS clk at 6670 pins: 2.071 to 2.876 ns, skew 0.805 ns

The limit is 3.0 ns. The table compares r06 with r07.

=======================  ==================  ==================
Figure                   r06                 r07
=======================  ==================  ==================
Seam between bank rows   1.44 um             5.22 um
NW.b1 markers            520                 0 (by hand)
Global route             11 edges, 1 track   13 edges, 1 track
Latest clk arrival       2.20 ns             2.88 ns
=======================  ==================  ==================

The r06 arrival was measured on r05's build, whose clock tree r06 kept.

The tree builder's result moved by 0.6 ns with a placement that changed only
a little, so r08 took the clock buffers in hand. Not run on r07: the rest of
sign-off, which r08 repeated.
