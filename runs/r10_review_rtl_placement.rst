.. ===========================================================================
.. r10_review_rtl_placement.rst : placements of the second-review RTL
.. ===========================================================================

==============================================
r10: Placements of the Second-Review RTL
==============================================

1. Cause
========

The second review's dead-nozzle case (review finding 18) makes every lane
take the pixels of a dead neighbour from its own row's line. The gather now
stages the whole bank word of each row's line instead of the row's own two
bytes, so the staging grew from 768 to 3,072 registers, and synthesis from
28,301 cells (541,220 um2 of cells) to 34,844 cells (702,126 um2) with the
head FIFO and line-number changes of the same review. Two structures of the
gather grew with it:

* every row now selects from every bank, so each of the 512 read-data bits
  has four loads instead of one, and
* each lane pixel is chosen from 96 staging bytes (three groups, eight
  bytes, four rows) instead of six.

With the macros fixed, nearly all cells sit in the band between the bank
array and the error row, which they now fill to about 57%. The read buses
climb the spine and meet the staging at its north end, and that mouth is
where every placement below overflowed.

2. Placements
=============

Every run synthesized the RTL of commit b4bba23 (the shift-register staging
of K1 and the lane registers of H4 aside), placed it on the outline for
0.957 mm2 of routed cells (3,002.40 by 1,874.88 um) and ran the clock tree
and global routing of ``make grt``. The flow stops when more than 100 gcell
edges are over capacity after the clock tree. The table gives that count, or
the placement's own estimate where the run stopped earlier. Runs marked (4)
or (6) used four or six threads, the others eight.

================================================================  =======================
Gather guides                                                     Over capacity
================================================================  =======================
A  region 1,185 by 360 um, registers only, outline for 0.98 mm2   8% of die (placement)
B  lanes in the region too                                        22% of die (placement)
D  registers only, 820 by 520 um                                  11% of die (placement)
E  D with the 1,731 cells of row selection in the region          7% of die (placement)
F  E at 1,530 by 300 um                                           547 edges
G  F at density 0.50 with a thin strip under the region           868 edges
H1 F with the thin strip (4)                                      1,648 edges
H2 F at 360 um high (4)                                           2,739 edges
H3 one column for each segment's staging and lane (4)             12,396 edges
H4 F with a register stage in front of the lanes (4)              3,409 edges
I  F with the 2,865 cells of pixel selection in the region        2,770 edges
J  I at 360 um high (4)                                           3,287 edges
K1 F with shift-register staging (three-way pixel select)         2,236 edges
E1 region over the whole spine, spine open (K1 RTL)               12,726 edges
L1 F at a placement density of 0.50                               3,278 edges
M  row selection in its own region over the spine's north end     1,308 edges
N  F with the error-row macros at the ends of the north edge (6)   3,149 edges
================================================================  =======================

F placed at 51.01% utilization with a setup slack of -1.213 ns on the
placement's route estimate and +1.036 ns after the clock tree, hold +0.100 ns
at the fast corner. Its global route reported:

.. code-block:: text

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can
   fill, up to 156% near (820.8, 1108.8) um.
   Error: run_grt.tcl, 31 global route: 547 gcell edges over capacity,
   limit 100

With the limit lifted, detailed routing of F reported 98,891, 68,336,
49,559, 40,131, 16,959, 6,820, 4,687, 3,099 and 1,822 violations after its
first nine optimization iterations, about 70 minutes in all on six threads,
the later ones about 15 minutes each. It was still falling by about 40% an
iteration when the session ended, so F may route in some hours, but not
within a sign-off pass's time. The RTL of commit 02b58fa,
which fixed three cases of the review of the changed plan (findings 22, 24
and 26) and changes little logic, placed with the same guides gave 5,780
edges over capacity and a setup slack of -0.179 ns after the clock tree, so
F's count is not a stable property of these guides. On that RTL, with four
threads, routability-driven global placement gave 2,866 edges and a
placement density of 0.55 gave 1,620.

3. Result
=========

The floorplan and placement scripts keep F: the gather region sized from
its members' area at 55% over 300 um, with the row selection in it. The
first row above the keep-out ends at the keep-out's west edge, and the row
pieces between the error-row macros are removed (review finding 13). The
current RTL has no routed layout and no sign-off run (signoff/pending,
``route``). The last sign-off pass, r08 and r09, is of the RTL at commit
3207d50.

Not run: detailed routing to the end, ECO, the GDS, the views and every
sign-off check after placement. The shift-register staging of K1 passed the
testbench on both kits and caught every mutant, but it routed worse and was
not kept.

The next step is the floorplan itself, since neither guides nor the
three-way pixel select brought the count near the limit: the gather's
crossbar needs room at the spine's north end that the band does not have at
52% utilization. Moving the error-row macros to the ends of the north edge
(N) did not give it.

.. image:: r10_place.png
