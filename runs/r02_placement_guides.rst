.. ===========================================================================
.. r02_placement_guides.rst : partial blockages and far regions, reverted
.. ===========================================================================

==========================================
r02: Partial Blockages and Regions, Failed
==========================================

1. Run
======

The floorplan of r01 was changed in one respect that stayed: the east bank
column moved against the keep-out (9.92 um of gap), which widens the spine from
300 to 366.08 um. On top of it, r02 added placement guides that were all
reverted afterwards:

* a partial blockage of 40% over the whole spine,
* partial blockages of 20%, 60 um deep, at the four channel mouths,
* a region of 520 um by 901 um at the east edge for the head FIFO's
  registers, and one north of the keep-out for the interpolator and the
  register port,
* routability-driven global placement.

The run was ``make place`` on the working tree of c6ca321 with these
changes, eight threads, ideal clocks.

2. Result
=========

Timing and congestion both became worse than in r01.

.. code-block:: text

   worst slack max -6.048
   tns max -689.234
   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can
   fill, up to 346% near (1915.2, 1051.2) um. With 41340 tracks over 115% and
   17242 gcell edges short of free tracks ...

The worst path runs from ``u_gather.word_data[6]`` to the head FIFO's
entries, through eleven buffers of 1.0 to 1.4 ns each:

.. code-block:: text

   u_gather.word_data[6]$_DFF_PP0_/Q           0.48
   rebuffer5650/Y (sg13g2_inv_1)               1.98
   ...
   u_headout.g_entry[173].entry_word[6]/D     13.93   data arrival
   -6.05   slack (VIOLATED)

3. Diagnosis
============

The placer filled each region evenly to its own utilization (34% in the head
region), so the FIFO's 2,304 entry registers spread over 0.47 mm2, 1.3 mm
from the lanes that write them, and the 9-bit write word reached all of them
from far away. The partial blockage did not cap the density in the spine. It
emptied it, as a full blockage would, and the gather's staging moved into
channel B and the band above bank 5, from where its words crossed the banks
with no vertical track left. The region boundary by the keep-out's west edge
also drew a column of vertical overflow up to the north edge.

4. Outcome
==========

The table compares r02 with the run before it.

============  ===============  ===============
Figure        r01              r02
============  ===============  ===============
Spine         300 um           366.08 um
Placed WNS    +0.631 ns        -6.048 ns
Placed TNS    0.000 ns         -689.234 ns
Overflow      8% of the die    19% of the die
Peak          235%             346%
============  ===============  ===============

The wider spine stayed. The partial blockages, the two far regions and
routability-driven placement were dropped, and r03 took the spine and the
gather one factor at a time. The picture is of a later placement with the
same guides, made to show the spread (its WNS was -7.26 ns). Not run: clock
tree, routing.

.. image:: r02_place.png
