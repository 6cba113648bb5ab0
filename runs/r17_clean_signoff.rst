.. ===========================================================================
.. r17_clean_signoff.rst : clean build and sign-off of the frozen RTL
.. ===========================================================================

=========================================
r17: Clean Build of the Frozen RTL
=========================================

1. Run
======

Run r17 cloned commit f63461f into an empty folder and ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` with an empty HOME. It rebuilt the frozen
RTL (commit 22d8250) from synthesis to GDS, ran every check of the sign-off
command and then the project's own scripts. The layout equals that of run
r16 in the working build, stage for stage. The sign-off run took 48 minutes,
most of it DRC. The picture is ``r17_final.png``.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 78 s
   PASS  electrical   19 of 19 items passed, 276 s
   PASS  slack        42 of 42 items passed, 279 s
   PASS  gatesim      24 of 24 items passed, 383 s
   PASS  mutants      2 of 2 items passed, 568 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  lvs          11 of 11 items passed, 952 s
   PASS  drc          3 of 3 items passed, 2849 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project script passed on the same build: utilization 51.78%, the
keep-out clear of cells and of Metal1 to Metal4, pins on their edges, macro
orientations, eight scan chains of 7,357 flops, layers, insertion delay and
skew, the abstract and the timing models, the scan flush, the four-state
reset check on the synthesized and routed netlists, and the foreign-cell
check.

.. code-block:: text

   CHECK utilization PASS die 2932.32 x 1833.30 um, aspect 1.599, utilization 51.78%
   CHECK keepout PASS keep-out 712.80 x 1130.22 um, 14.99% of the outline
   CHECK latency PASS clk flops 7210 pins 1.654 to 2.005 ns, skew 0.351 ns,
         SRAMs 12 pins 1.593 to 1.846 ns
   CHECK abstract PASS SIZE 2932.32 BY 1833.30 um, 183 of 183 DEF pins matched
   SCAN FLUSH PASS 8 chains, 3 passes of 1266 shift cycles
   CHECK foreign_cells PASS 2 netlists

2. Figures
==========

The main figures of the run are given in the following table, against those
of the last signed-off layout of the earlier RTL.

=================================  ==================  ==================
Figure                             r08 (RTL 3207d50)   r17 (RTL 22d8250)
=================================  ==================  ==================
Setup slack, worst                 +0.263 ns           +0.082 ns
Hold slack, worst (fast)           +0.089 ns           +0.131 ns
Static IR drop, worst rail         0.138%              0.070%
Power, workload run                35.9 mW             38.1 mW
DRC, LVS, router, antenna          clean               clean
Placed cells (sign-off's count)    39,148              44,374
Cell area                          0.746 mm2           0.834 mm2
Die                                2,835.84 x          2,932.32 x
                                   1,772.82 um         1,833.30 um
Insertion delay (project's check)  1.571 to 2.210 ns   1.654 to 2.005 ns
Skew over the flops                0.558 ns            0.351 ns
Line, latency (bench)              530, 13 cycles      529, 12 cycles
=================================  ==================  ==================

3. Left open
============

* The global route after the clock tree left 492 gcell edges over capacity
  against the plan's 100 (``signoff/pending``, ``grt_overflow``). The router
  cleared them.
* Utilization is 51.78%, inside the half point of 52.0% but below it.
* The mutant check caught 28 of 30 (93.3%, bar 85%). Two survivors, a row
  select bit of one bank and a left-2 share bit, are real faults that the
  testbench does not show, and a better test followed (see the README).
* The kit's metal density rules were not run, because the block has no fill.

4. Release run
==============

On the same clean build, ``signoff run signoff/nde.toml --release`` then ran
every check again with the release bars, in which nothing may be open, and
compared the run's figures with runs/signoff.csv as recorded above.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 281 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  lvs          11 of 11 items passed, 997 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of section 2 and of the README.
