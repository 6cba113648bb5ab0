.. ===========================================================================
.. r09_clean_signoff.rst : make signoff from a clean build
.. ===========================================================================

=====================================
r09: Sign-off from a Clean Build
=====================================

1. Run
======

``make signoff`` at commit 87ec990 (the flow of d9450f6, RTL of 3207d50)
removed the block's synthesis, layout, equivalence and kit-copy folders,
built the block again to GDS in about four minutes, ran ``signoff run
signoff/nde.toml`` with every check, and then the project's own scripts:
``checks-final``, ``check-cases`` and ``own-checks``. The whole target took
90 minutes, 83 of them in the sign-off command (DRC alone 4,971 s), and
exited 0.

2. Result
=========

The rebuilt layout equals r08's: the same cell area (2,248,340 um2 with the
macros), the same 1,506 clock buffers and the same slacks, so the record
of r08 held.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4971 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nde: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK keepout PASS keep-out 883.20 x 854.28 um, 15.01% of the outline
   CHECK latency PASS clk at 6670 pins: 1.571 to 2.210 ns, skew 0.638 ns;
         flop 6658 pins 1.652 to 2.210 ns; sram 12 pins 1.571 to 1.715 ns
   SCAN FLUSH PASS 8 chains, 3 passes of 1174 shift cycles
   CHECK foreign_cells PASS 2 netlists

Every bad case of the layout checks failed as it should, the keep-out check
on both its placed cell and its routed wire.

3. Figures
==========

The table gives the run's main figures against the specification's limits.

===============================  ====================  ======================
Figure                           Limit                 r09
===============================  ====================  ======================
Setup slack                      at least 0            +0.263 ns
Hold slack                       at least 0            +0.089 ns
Latest clk arrival, slow corner  at most 3.0 ns        2.210 ns
Port register skew, clk          at most 0.5 ns        0.431 ns
Static IR drop, worst rail       at most 3%            0.138%
DRC and router markers           none                  none
LVS                              clean                 clean
Routed utilization               52%, within 1.5       53.33%
Placed cells                                           39,148
===============================  ====================  ======================

4. Not checked
==============

The kit's density rules did not run, because the block has no metal fill of
its own. The SRAMs were checked as the kit's black boxes in DRC and LVS. The
tree's skew bound of 0.15 ns is not what the builder delivered: its own
estimate was 0.43 ns, and sign-off read 0.56 ns between clk's registers,
which no sign-off limit bounds beyond the port registers' 0.5 ns. The tie
cells on the SRAMs' pins stay one per pin, because the layout tool's repair
gives each macro pin its own tie cell again (see r03).
