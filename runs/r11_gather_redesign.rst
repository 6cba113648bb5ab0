.. ===========================================================================
.. r11_gather_redesign.rst : gather redesign and its placements
.. ===========================================================================

=========================================
r11: Gather Redesign and its Placements
=========================================

1. Cause
========

No placement of the RTL of the second review routed (run r10). Its gather
staged the whole bank word of every row's line (3,072 registers), every
bank read bit loaded four row selects, and each lane pixel was chosen from
96 staging bytes, all at the spine's north end.

The gather was redesigned (specification 3.3). A live nozzle's compensated
value depends only on the line that it prints and on the dead flags, so it
is formed at the read return, where that line's word is present. Each row
has a compensation unit behind its bank select, the staging holds one
12-bit entry a nozzle, and the lanes take one entry a position with no
pixel window. The units need the flags up to position ``8g + 9`` when block
``g`` is read. Each down error is stored 32 words after its position, so the
lanes' read of word ``q + 32`` brings the flag of position ``q + 32`` into a
ring of eight groups, and the reads of words 0 to 31 at the end of a line
leave the first 32 flags for the next one. No flag is read ahead at the line
start, and the latency fell from 13 to 12 cycles.

Two other arrangements were weighed and not built. Reading the error row 24
to 32 positions ahead and delaying the down errors needs a delay line of
about 1,100 registers. Keeping a copy of each flag 32 positions back in the
error-row word's spare bits needs a second read-modify-write for every flag
write, which takes the line start past the latency bound. Their register
counts below are estimates from their structure, not synthesized.

2. Crossbar counts
==================

The synthesized netlists were measured with ``flow/common/gather_count.tcl``
(read registers are the banks' ``read_data``, staging registers the
gather's staging, lane registers the lanes' first registers). A cone is the
combinational cells on paths between the two sets, its inputs every input
pin of those cells.

==================================  ===========  ===========  ===========
Figure                              3207d50      25fdadb      9b580d2
==================================  ===========  ===========  ===========
Read to staging, nets               838          1,804        3,216
Read to staging, cell inputs        1,286        5,135        8,280
Read to staging, cells              326          1,292        2,704
Read to staging, area (um2)         3,527        14,031       27,650
Staging to lanes, nets              1,472        5,888        2,167
Staging to lanes, cell inputs       2,464        10,229       3,664
Staging to lanes, cells             704          2,816        1,015
Staging to lanes, area (um2)        7,261        29,495       10,654
Staging registers                   768          3,072        1,152
Lane window registers               160          448          0
Previous-word and flag registers    0            0            592
==================================  ===========  ===========  ===========

Commit 3207d50 is the RTL that signed off (r08) before review finding 18,
25fdadb the whole-word staging of r10, and 9b580d2 the redesign as routed
in the next run. The read to staging cone of the redesign holds the
compensation adders (1,214 of its cells), which the earlier RTL had in the lanes. Staging and lane selection
fell to about a third of r10's, and the window registers are gone. The
rejected arrangements would have held about 2,850 (delay line) and 1,730
(flag copies) registers in place of the redesign's 1,744.

3. Placements
=============

Every run synthesized the redesigned RTL, placed it and ran the clock tree
and global routing. The table gives the gcell edges over capacity after the
tree (adjustment 0.10 on every layer).

================================================================  =============
Placement                                                         Over capacity
================================================================  =============
a  units traced into the gather region (density 0.55)            1,795
b  units in their own region in the spine's north end             7,949
X1 a with the region at density 0.35                               3,727
X2 a with registers alone in the region                            3,674
V1 a with every other register held above the bank array           15,168
E1 a with the spine mouth held to 30% density                      893
E2 a with routability-driven placement                             1,764
E3 E1 with the head FIFO held above the keep-out                   12,201
E5 E1 with the spine closed to every cell                          2,056
E6 E1 with the channels held to 40% density                        5,640
E1 with the tree of run r12                                        609
G1 units of each channel's banks in the spine at that channel      6,551
H1 E1 and r12's tree, keep-out 0.63 to 1 (spine 618 um wide)       688
H2 H1 with the channel mouths held to 30% density                  570
================================================================  =============

The congestion map of run a put the overflow at the spine's north end: the
first 100 um of the gather region over the spine (vertical) and the spine's
last 100 um. The units and row selects stood there packed at the region's
density, where the read buses turn out of the spine. Holding that strip to
30% density (E1) halved the overflow, and the tree of run r12, which no
longer stands its buffers in the spine's north end, took it to 609.

Every arrangement that put cells into the spine or into the channels' mouths
(b, E5, G1) made it worse, because the spine is the only vertical way
between the bank array and the north, and every channel's buses turn into
it there. Holding registers to a region without their logic (V1, E3)
packed them against the region's edge and left their logic behind, which
overflowed most of the die. With the wider spine of H1 the remaining
overflow lies at the spine's edges, at the channel A mouths and at the
strip's east end, in 0.5 tracks a crowded gcell and within the capacity
that the adjustment keeps back (the router's own estimate: no gcell edge
short of free tracks).

4. Detailed route
=================

The placement of H1 was routed with the flow's limit raised (picture
``r11_route.png``). The detailed router converged without a violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53355.
   [INFO DRT-0199]   Number of violations = 44824.
   [INFO DRT-0199]   Number of violations = 19294.
   [INFO DRT-0199]   Number of violations = 4982.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 578.30 s, cpu 1541.03 s, peak 2071 MB

The routed database missed setup at the slow corner by 1.053 ns on 345
endpoints, 343 of them from the flag ring through the ring's 32-way select
and the units into the staging. The select now happens a cycle ahead, from
the walk's step (commit of the next run), and the two read-data paths left
at -0.055 ns are left to repair.

5. What the plan's judge leaves open
====================================

The plan judges a placement at 100 gcell edges over capacity. The best
placements leave 570 to 700. The flow's limit was raised to 1,000 with its
reason, and the miss stands in signoff/pending (``grt_overflow``).
