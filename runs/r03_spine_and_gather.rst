.. ===========================================================================
.. r03_spine_and_gather.rst : spine kept clear, gather above it
.. ===========================================================================

=================================
r03: Spine Clear, Gather Above It
=================================

1. Cause
========

The congestion of r01 is a shortage of vertical tracks. Over the banks only
Metal5, a horizontal layer, is free, so every net between channel A, channel
B and the lane band climbs the spine. Counted from the placed pins, 1,807
nets crossed the spine between the two channels (y = 650 um), against about
1,370 vertical tracks on Metal2 and Metal4 in a 366 um spine. Most of them
were the gather's own: the placer had spread its 768 staging registers over
the spine from y = 400 to 835 um, and their words ran north to the pixel
selection in the band. The router then took the overflow across the banks,
where a vertical track has no capacity at all, which produced the peaks over
bank 4 and at the array's east and west ends.

2. Fix
======

Two guides in ``flow/nde/place.tcl`` fix it together:

* a soft placement blockage over the whole spine, so that the placer leaves
  it to wires while clock and repair buffers can still stand there,
* an inclusive region for the gather's registers, lanes excepted, 566 by
  300 um directly above the spine's north end.

The read buses now run along their channels, climb the empty spine and end
in the gather, and only the pixel and error words go on to the lanes around
it. The spine keeps the 366 um of r02.

3. Trials
=========

Each trial placed the same floorplan with the repair and the global-route
estimate of ``make place`` and changed one guide. The table gives the
estimate and the placed setup slack.

====================================================  ==================  =========
Guides                                                Overflow            WNS (ns)
====================================================  ==================  =========
None (wide spine alone)                               8% of the die       +1.082
Routability-driven placement                          10%                 +1.115
Full blockage over the spine                          6%                  +0.584
Partial blockage of 40% over the spine                12%                 -3.564
Soft blockage over the spine                          5%                  +0.784
Region over the whole spine (gather, read registers)  15%                 +0.563
Soft blockage below channel B, region from it up      7%                  +0.303
Region above the spine, no blockage                   5%                  +0.969
Soft blockage and region above the spine              7 edges, 1 track    +0.623
====================================================  ==================  =========

Neither guide alone helps. With the spine blocked the gather goes into
channel B, and held above the spine it still draws its logic into the spine. Vertical
obstructions beside the bank rows at the die edge and in the east gap made no
further difference and were not kept. Sharing the SRAMs' tie cells up to
eight loads was tried as well: the layout tool's repair gives every macro pin
its own tie cell again (RSZ-9912, "added 1886"), so the 2,170 ties stay.

4. Result
=========

``make place`` at commit 092d751 gave the following lines.

.. code-block:: text

   worst slack max 0.937
   tns max 0.000
   [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks;
   all have free tracks.
   CHECK utilization PASS die 2835.84 x 1772.82 um, aspect 1.600,
   utilization 52.11%

The table compares the three placements.

==============  ================  ================  ==================
Figure          r01               r02               r03
==============  ================  ================  ==================
Spine           300 um            366.08 um         366.08 um
Placed WNS      +0.631 ns         -6.048 ns         +0.937 ns
Overflow        8% of the die     19% of the die    20 edges, 1 track
Peak            235%              346%              no edge short
==============  ================  ================  ==================

The spine now differs from the specification's "about 300 um", and the error
row, centred over the spine, moved 33 um east with it. Not run at this stage:
clock tree and routing, which r04 took on.

.. image:: r03_place.png
