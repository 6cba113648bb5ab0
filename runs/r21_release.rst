.. ===========================================================================
.. r21_release.rst : clean build and release run of release 1.1
.. ===========================================================================

=========================================
r21: Clean Build of Release 1.1
=========================================

1. Run
======

Run r21 cloned commit 04e9da7 into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record``. It rebuilt the frozen RTL (commit 22d8250) from
synthesis to GDS, ran every check of the sign-off command, renewed
runs/signoff.csv from its figures, and then ran the project's own scripts.
``signoff run signoff/nde.toml --release`` then ran on the same build with
that record. The layout equals that of run r20 in the working build (the
placed and final DEFs have the same checksums). Synthesis to GDS took 7
minutes, and the sign-off run 42 minutes, almost all of it the DRC deck
(2,539 s), which runs beside the other checks. A first
try with both flags in one run stopped at once, because a release compares
its figures with a record written by a run of its own. The picture is
``r20_final.png``.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 46 s
   PASS  electrical   19 of 19 items passed, 127 s
   PASS  slack        42 of 42 items passed, 134 s
   PASS  power        5 of 5 items passed, 424 s
   PASS  mutants      2 of 2 items passed, 496 s
   PASS  rtl          7 of 7 items passed, 605 s
   PASS  ir           2 of 2 items passed, 618 s
   PASS  lvs          11 of 11 items passed, 807 s
   PASS  drc          3 of 3 items passed, 2539 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run took 13 minutes, its DRC deck 793 s with the machine
otherwise idle, and gave the following verdict.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 143 s
   PASS  drc          3 of 3 items passed, 793 s
   PASS  lvs          11 of 11 items passed, 800 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project script passed on the same build: utilization 52.11%, the
keep-out clear of cells and of Metal1 to Metal4, pins on their edges, macro
orientations, eight scan chains of 7,357 flops, layers, ties (592 cells, at
most 8 loads, longest net 131.5 um), insertion delay 1.664 to 1.999 ns and
skew 0.335 ns, the abstract (183 of 183 pins) and the timing models, the
routed netlist's proof and its bad case, the scan flush, the four-state
reset check on the synthesized and routed netlists, and the foreign-cell
check.

.. code-block:: text

   CHECK utilization PASS die 2914.08 x 1821.96 um, aspect 1.599, utilization 52.11%
   CHECK ties PASS 592 tie cells, at most 8 loads, longest net 131.5 um
   CHECK latency PASS clk flops 7210 pins 1.664 to 1.999 ns, skew 0.335 ns, SRAMs 12 pins 1.607 to 1.778 ns
   CHECK abstract PASS SIZE 2914.08 BY 1821.96 um, 183 of 183 DEF pins matched
   routed netlist against the RTL: equivalent (proof exit 0)

2. Figures
==========

The main figures against release 1.0 (run r17) are given in the following
table. Slacks are the worst over both modes and all corners.

=========================  ============  ============
Figure                     r17 (1.0)     r21 (1.1)
=========================  ============  ============
Setup slack                +0.082 ns     +0.232 ns
Hold slack                 +0.131 ns     +0.112 ns
Power, workload run        38.06 mW      29.31 mW
Static drop, worst rail    0.070%        0.050%
Die area                   5.376 mm2     5.309 mm2
Routed cell area           834,116 um2   820,408 um2
Placed cells               44,374        40,445
Synthesized cells          31,999        29,131
Wire length                6.136 m       5.877 m
Mutants, all and control   93.3%, 100%   100%, 100%
=========================  ============  ============

Sign-off's rtl check leaves 533 of 25,668 compare points (the lanes' and
compensation units' sums and products) to its 20,000 random cycles, and the
project's proof of the routed netlist covers them (``r17_lane_proof.rst``).

3. Not run or not checked
=========================

The kit's density rules were not run, because the block has no fill. The
sky130 reference was not rebuilt, because its synthesis did not change.
