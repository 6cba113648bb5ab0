.. ===========================================================================
.. r22_release12.rst : spare base and drain ECO of release 1.2
.. ===========================================================================

=============================================
r22: Spare Base and Drain ECO of Release 1.2
=============================================

1. Order of the work
====================

The spare plan (specification 7.8) was written and committed at 250dfee,
before the drain was planned. The drain's first RTL patch followed at
d166510. The spares are therefore the plan's own, not a fit to this fix.
The patch was changed twice after the review and the first layouts (the
registered lines-left flag, and the register write that holds a releasing
START); the spare plan was not.

2. Base
=======

The base is release 1.1's flow with 35 spare modules of 16 cells placed
after global placement and scan stitching (560 cells, 174 more tie cells).
Its first routed layout held 0.425 ns of skew over the core clock's flops,
against the limit of 0.40 ns: the raster's skid flop clocked at 1.748 ns and
a gather entry at 2.173 ns. Three ways of building a tighter tree each
overflowed the global route, whose gate is 100 edges.

===========================================  ==========================  ==================
Try                                          Result                      Kept
===========================================  ==========================  ==================
Modules at the logic cell nearest the         297 edges over capacity     no
middle of their part
Spare flops beside the nearest register       321 edges over capacity     no
Tree builder bound 0.08 ns (from 0.15)        303 edges over capacity,    no
                                              skew 0.272 ns at the tree
Buffer in front of each leaf more than        38 leaves, skew 0.336 ns    yes
0.34 ns early, in the first routed repair
round
===========================================  ==========================  ==================

The same placement gave 73 edges with the builder's bound at 0.15 ns and 303
with 0.08 ns, so the global route follows the tree closely here. The
balance acts after routing, where the route's gate no longer applies, and
the round routes the touched leaves again.

3. ECO
======

The ECO finds the registers whose next state the patched RTL changes,
mends each at the base net of its cone that needs the fewest new gates (or
keeps its base logic and adds one gate with a term for one value of a cone
signal), maps the new logic onto the spare kinds with the base's arrival and
required times, binds it to spares and routes only the changed nets with
every other wire held. The first versions and what each showed are given in
the following table. Timing is the flow's own on extracted wires.

==========================================  =====  ===============  ================================
Version                                     Cells  Setup WNS        Shown
==========================================  =====  ===============  ================================
Whole cones of the new netlist              45     -7.35 ns         spares scattered over modules
                                                                    300 um apart, 2 to 6 ns a hop
Mends at cone nets, first patch RTL         23     +0.102 ns        wrong: a term chosen on random
                                                                    values, and an undriven select
                                                                    (review 46); routed proof failed
Mends with a timed mapping, two compares    81     -17.5 ns         compares rebuilt, zigzag binding
Registered lines-left flag (RTL)            38     -5.1 to -12 ns   taps on raster_valid's tree, and
                                                                    the raster's module taken by the
                                                                    binding's refinement
Binding by base pins first, no refinement,  35     -3.18 ns         only raster_ready and one gate
buffered copies usable, shorts freed                                enable miss
==========================================  =====  ===============  ================================

Routing met three faults of the held-wire method, each now handled by the
stage: cell pins shut in by held wires (the binding passes over such spares,
or frees the wires around a base pin), shorts that the router left at the
spine's mouth (the next try frees the wires around them) and Metal5 parts of
rerouted nets (kept as they are, reached through pins at the vias' feet with
their Metal4 stubs).

4. Clean build
==============

Run r22 cloned commit 066f6fd into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record``. It rebuilt the base and the fix, ran both
sign-off configurations side by side and then the project's scripts. The
base passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2930 s
   SIGNOFF PASS nde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The fix passed 27 checks, among them these.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        10 of 10 items passed
   FAIL  slack        40 of 42 items passed
           fail setup/func/slow_1p08V_125C: -3.4398 ns (at least 0), raster_valid to
           u_raster.raster_ready$_DFF_PP0_/D; 4 of 16022 endpoints miss, by 4.216 ns in all
   FAIL  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 7 pins over; worst spare_c5r2_0_o21ai_0/A2 4.739 ns
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer13464/X 760.2 fF
   FAIL  routing      5 of 7 items passed
   FAIL  drc          3 of 5 items passed, 2990 s
           fail rule/M4.b: 2 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.'
           fail rule/M4.d: 6 of 'Min. Metal4 area (µm²) = 0.144'
   SIGNOFF FAIL nde_eco: 27 passed; failed: routing, drc, slack, electrical

The goals held no cell added, removed, moved or resized, 402 nets rerouted,
30.21 mW and 0.061% of drop. The 8 Metal4 faults lay at the feet of Metal5
vias of rerouted nets: the splice kept the base's Metal4 stubs there but
not its RECT patches. Commit f9d03ae takes the patches as well, and the fix
was rebuilt in the same checkout at ea28013 (``make eco``, then ``signoff
run signoff/nde_eco.toml --record``); the base's inputs did not change. The
rebuilt fix gave the same timing and no rule fault.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 820 s
   PASS  lvs          11 of 11 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 2772 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 67 s
   SIGNOFF FAIL nde_eco (not signed off): 29 passed; failed: slack, electrical

With the pending rows of the release commit the same failures read as
open. ``signoff run signoff/nde.toml --release`` on the base gave
``SIGNOFF PASS nde: 30 passed`` with the record (19 of 19 figures), in 19
minutes. A release run of nde_eco was started on the same build; the
release bars admit no open item, so it cannot pass while the fix's setup
and electrical rows stand, and its verdict was not waited for. The project's scripts gave the following.

=============================  =============================================
Script                         Result
=============================  =============================================
checks-final, eco-checks       pass (skew 0.336 ns, latency 1.837 to
                               2.173 ns, utilization 52.34%, ties 766)
check-cases, eco-masks-case    pass (every bad case failed; the masks check
                               failed on a Metal5 box added to the fix's GDS)
views, checks-views, eco-views pass (abstract 183 of 183 pins)
equivalence-final              pass, base against the frozen RTL
eco-equivalence                pass, fix against the patched RTL
eco-masks                      pass, Metal1 to Metal4 and Via1 to Via3 changed
own-checks                     scan flush failed on the 70 spare flops being
                               on no chain; mended at ea28013
equivalence-final-case,        failed: the bad case ends undecided (exit 2),
eco-equivalence-case           where 1.1's ended with the difference
=============================  =============================================

5. Fix
======

The patch changes six registers of the base and adds three flops. Each
register was mended as the following table gives.

==========================  ==========================================
Register                    Mend
==========================  ==========================================
u_raster.raster_ready       base logic kept, OR a term for busy = 0
u_regs.rdata_held[0]        at net7936, 1 gate
u_regs.rdata_held[2]        at _08201_, AND with 4 gates
u_regs.rdata_held[8]        whole cone (its mend at a base net had
                            passed the random values and failed the
                            routed proof in an earlier build)
u_regs.rdata_held[9]        at _08310_, OR with 1 gate
u_regs.start                whole cone
u_raster.left_now           new, spare_c5r4_1_sdfrbpq_0
u_raster.line_wrapped       new, spare_c5r2_0_sdfrbpq_0
u_regs.start_held           new, spare_c5r5_0_sdfrbpq_1
==========================  ==========================================

The mapped patch has 49 gates (7 a21oi, 6 a22oi, 3 buf_2, 11 inv, 5
nand2, 4 nand3, 10 nor2, 3 o21ai) and the binding added 10 spare buffers for
long and full nets, so 59 logic spares and 3 flops were taken from 14
modules in columns 4 to 6 (runs/r22_spares.csv). Four base gates were left
dead; 11 of their inputs found no tie within the ties check's bounds and
stay on their nets. The masks check read the following differences between
the base's and the fix's GDS (runs/r22_masks.rpt).

.. code-block:: text

   Metal1 1100   Metal2 3026   Metal3 3267   Metal4 1341
   Via1   1100   Via2   1926   Via3   1341
   CHECK masks PASS 7 masks changed, all of them allowed

The slack at the changed registers, in the flow's timing on extracted
wires at the slow corner, is given in the following table.

==========================  ==========  ==========
Data pin of                 Base        Fix
==========================  ==========  ==========
u_raster.raster_ready       +1.120 ns   -3.255 ns
u_regs.start                +5.429 ns   +1.618 ns
u_regs.rdata_held[0]        +3.473 ns   +1.710 ns
u_regs.rdata_held[2]        +3.400 ns   +1.022 ns
u_regs.rdata_held[8]        +2.989 ns   +0.067 ns
u_regs.rdata_held[9]        +3.539 ns   -0.340 ns
u_raster.line_wrapped                   +0.870 ns
u_raster.left_now                       +2.499 ns
u_regs.start_held                       +1.239 ns
==========================  ==========  ==========

Hold at these pins is +0.27 ns or more. The fault no_drain of
signoff/nde_eco.toml, the sources without the RTL patch, failed the bench
in the faults check of r22 (drain_next, finding 23's case, first among
them; runs/eco12_function.rst gives each test's failures on the base).

6. Misses and causes
====================

Setup at raster_ready is missed by 3.44 ns at the slow corner. The term
that the drain adds there needs two o21ai, and the module beside the flop
(c5r2) holds one, so one gate stands in the next module, 300 um away, and
a size-1 spare drives the wire between them. The same wires break the slew
limit, and three base buffers that the patch taps without a spare buffer
within reach break their capacitance limit. The spare plan was written
before the fix and was not changed for it; a plan with more of each kind
near the raster, or larger buffers among the spares, would have met it.
These misses stand in signoff/pending.

The routed proof's bad case ended undecided on this base, with the spare
flops among the registers, and is listed in signoff/pending as well.
Density rules were not run (no fill).
