.. ===========================================================================
.. r23_release13.rst : closure of the drain ECO on release 1.2's base
.. ===========================================================================

==============================================
r23: Closure of the Drain ECO for Release 1.3
==============================================

1. The base
===========

Release 1.3 keeps release 1.2's base: its RTL, testbench, model, flow
inputs and spare plan are unchanged. Only the ECO's scripts and settings
(flow/common/eco_*, flow/nde/patch.tcl, the eco stage of flow.mk), the
proof netlist's preparation and the documents changed. The first ``make
eco`` of this work rebuilt the base from synthesis in the working checkout
(the kit copies were older than flow/nde/setup.tcl), and its routed and
final DEFs had the same checksum as run r22's (6_final.def
15822b39598c7cfda79a39ff9c2f1611). The clean build r23 of section 6
compares the same way.

2. The failing path of release 1.2
==================================

Sign-off of release 1.2's fix (run r22, slow corner) reported the
following path into raster_ready, with the routed length of each net
measured on the fix's DEF and on the base's.

=========================  ==========  ========  ===================  =======  =======  =======
Stage                      Cell        Module    Net, base -> fix um  Load fF  Slew ns  Delay ns
=========================  ==========  ========  ===================  =======  =======  =======
raster_valid, 3.5 ns in    port                                       4.3      0.029    5.444
input9777/X                buf_1       base      2 -> 2               10.6     0.069    0.128
rebuffer15292/Y            inv_4       base      2,296 -> 2,296       291.1    0.450    0.263
remap15909/Y               inv_4       base      short                28.7     0.131    0.384
remap15910/Y               nand2_1     base      5 -> 5               3.4      0.152    0.089
rebuffer15681/X            buf_2       base      474 -> 474           87.9     0.287    0.357
rebuffer2468/Y             inv_4       base      356 -> 2,621         597.7    0.762    0.566
spare_c6r3_0_o21ai_0/Y     o21ai_1     c6r3      new, 1,332           317.6    4.716    4.356
spare_c5r2_0_o21ai_0/Y     o21ai_1     c5r2      new, 73              22.3     0.984    1.423
raster_ready D             sdfrbpq_2                                                     13.011
=========================  ==========  ========  ===================  =======  =======  =======

The data required time was 9.572 ns and the slack -3.440 ns. The three
buffers over their capacitance limit were these.

====================  ========  ============  ===============  ===================================
Driver                Cell      Base net um   Fix net um       Load and tap
====================  ========  ============  ===============  ===================================
rebuffer13464/X       buf_2     1,341         3,626            760 fF of 600, tap at
                                                               spare_c5r2_0_a21oi_0/A2
rebuffer12797/Y       inv_1     633           2,396            515 fF of 300, tap at
                                                               spare_c6r3_0_nand3_0/A, 1,000 um
                                                               from the driver
spare_c6r3_0_o21ai_0  o21ai_1   new           1,332            318 fF of 300, to c5r2
====================  ========  ============  ===============  ===================================

The cause was not the grid of 300 um but the wire that the fix routed.
The router ran eco__035_ 1,332 um between modules c6r3 and c5r2, which are
586 um apart, because every other wire was held and the detours went
round them. Each base net that the patch tapped lost its wires and was
routed again whole among the held ones, so net2468 grew from 356 um to
2,621 um and net13456 from 1,341 um to 3,626 um. The patch also took
accept from net2468, whose wires end at x = 1,093 um, although its
complement net2462 runs to the raster's logic at x = 1,830 um. The
specification's estimate that a size-1 spare drives the grid's 300 um in
about 0.2 ns was wrong as well: the Liberty tables give 0.42 to 0.87 ns for
the size-1 kinds on the 63 fF of 300 um, with 1.0 ns of output slew for
o21ai_1. Specification 7.8 now gives these figures; the spare plan is not
changed.

3. Changes to the ECO
=====================

Each change answers a cause of section 2 or one that a later version
showed.

* Taps keep the base's wires. A base net that only gains pins keeps every
  wire as a held shape, a pin over its nearest Metal2 to Metal4 wires ends
  the branch, and only the branch is routed (53 nets in the final fix).
* A register fed only through buffers and inverters is mended ahead of
  them. raster_ready is mended at the input of _39039_, the inverter
  before load_slew17126, with the complemented term, so that the base's
  inverter and buffer keep driving the 787 um wire to the flop and the
  patch sits beside the raster's logic.
* A tap is taken at the nearest pin of any copy of the signal, and a copy
  of the other polarity is taken through a spare inverter within 250 um of
  the gate. accept is now tapped from net2462.
* Base nets with under 1.0 ns of slack are no tap points, buffered copies
  included, because a branch to a module costs up to 1 ns behind a size-1
  driver. A late net is no mend point inside a cone.
* The binding puts the gates behind a late input first and towards that
  input, then anneals on a slow-corner estimate of the patch's paths
  (Liberty delays of the spare kinds, 0.21 fF/um, 0.4 of the input slew)
  with the wire as a cost, moving gates between free spares and trading
  spares between gates.
* Routing: a spare pin shut in by held wires frees its neighbours once
  before the spare is passed over, no net with Metal5 is ever freed (the
  router would route it without Metal5), a tap whose branch met a short is
  taken elsewhere, and a neighbour that met one keeps its wires.
* The imported layout is checked for antennas, and a branch over the ratio
  gets a Metal4 bridge (three nets in the final fix).

The RTL patch in eco/ is unchanged.

4. Versions
===========

Each version below decided something. Slacks are the flow's own at the
slow corner unless sign-off is named.

=====  ============================================  ===================  ======================================
Ver.   Change                                        Result               Shown
=====  ============================================  ===================  ======================================
1      Taps keep wires, mend ahead of buffers,       not routed           346 shorts between held tap wires
       nearest pin and inverse copies                                     and their own disconnected pins
2      Held tap wires on Metal2 and above            not routed           pins shut in, long branches through
                                                                          crowded Metal2
3      Late-input gates first and towards input      -0.239 ns            a tap on the register decode (118 fF)
                                                                          slowed row_blank; raster -0.12 ns
4      Tap points need 1.0 ns of slack; shut         +0.092 ns, sign-off  routed proof not equal: the mend of
       spare pins free neighbours first              slack and electrical rdata_held[9] at _08309_ was wrong
                                                     pass (+0.132 ns)
5      rdata_held[9] rebuilt whole                   -0.808 ns            its read mux spread over 4 modules
6      All inputs anchor the gates                   -0.489 ns            the whole cone still spread
7      No mend ahead of buffers (test)               -2.024 ns            the mend ahead of buffers is needed
8      Late nets allowed as mend points again        -1.254 ns            [9] right, but the raster term
                                                                          zigzagged between c5r4 and c6r3
9-11   Greedy, then annealed refinement on an        not routed or        a search without a wire cost let
       estimate                                      -1.108 ns            gates wander and crowd the router
12     Annealing with a wire cost                    -0.185 ns            accept tapped from net2468 without
                                                                          an inverter in reach
13-20  Inverter reach 250 um, short and              not routed           nets with Metal5 freed by the shut
       neighbour handling                                                 windows were routed below Metal5
21     No Metal5 net freed                           -0.104 ns            routes again
22-23  Moving pins left out of the copies            -0.425 ns            b_122's branch now from _39039_,
                                                                          final gates 600 um from the target
24     Mend ahead of inverters (first run)           -0.162 ns, not used  the patch lost its complement to a
                                                                          name clash in the script, found by
                                                                          reading patch.sv before any proof
25     Complement written; [9] mended at _08308_     +0.090 ns, sign-off  routed proof equal
       with the wrong mend listed                    +0.059 ns
26     Annealing aim 1.0 ns                          +0.090 ns, raster    adopted
                                                     +0.249 ns; sign-off
                                                     raster +0.162 ns
27     Antenna check and bridges at import           antenna pass         3 tap branches were over the ratio
=====  ============================================  ===================  ======================================

Version 26 was built again in the working checkout with the same log,
and once more after the scripts' tidying with byte-equal routed and final
DEFs.

5. The same path after
======================

Sign-off of the clean build r23 (slow corner) reports this path into
raster_ready, the same, figure for figure, as on the working build of
version 26.

=========================  ==========  ========  ===================  =======  =======  =======
Stage                      Cell        Module    Net um               Load fF  Slew ns  Delay ns
=========================  ==========  ========  ===================  =======  =======  =======
raster_valid, 3.5 ns in    port                                       4.3      0.029    5.444
rebuffer15681/X            buf_2       base      474                  87.9     0.287    0.356
rebuffer2468/Y             inv_4       base      356, unchanged       52.4     0.136    0.201
rebuffer2462/Y             inv_4       base      1,092 -> 1,525       286.5    0.449    0.311
spare_c6r4_1_inv_0/Y       inv_1       c6r4_1    new, 256             53.3     0.387    0.737
spare_c6r4_1_o21ai_0/Y     o21ai_1     c6r4_1    new, 240             44.8     0.745    0.754
spare_c6r3_0_o21ai_0/Y     o21ai_1     c6r3      new, 5               3.8      0.143    0.233
spare_c6r3_0_inv_0/Y       inv_1       c6r3      new, 65              17.6     0.140    0.172
_39039_/Y                  inv_2       base      315, unchanged       45.8     0.156    0.185
load_slew17126/X           buf_4       base      787, unchanged       132.0    0.187    0.303
raster_ready D             sdfrbpq_2                                                     9.598
=========================  ==========  ========  ===================  =======  =======  =======

The required time is 9.760 ns and the slack +0.162 ns. The base's own
path through _39038_ joins at spare_c6r3_0_o21ai_0 with 71 um of branch.

6. Clean build
==============

Run r23 cloned commit 3180e23 into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record``, which took 79 minutes. It rebuilt the base and
the fix, ran both sign-off configurations side by side and then the
project's scripts. The base's routed and final DEFs have release 1.2's
checksums, and the fix's routed and final DEFs are byte for byte those of
the working build of version 27. Both levels passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2932 s
   SIGNOFF PASS nde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   PASS  routing      6 of 6 items passed, 787 s
   PASS  lvs          11 of 11 items passed, 1091 s
   PASS  drc          3 of 3 items passed, 2981 s
   PASS  goals        10 of 10 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS nde_eco: 31 passed; not applicable: rebuilt, levels, record

The fix's worst setup slack is the base's own lane path (+0.131 ns at the
slow corner), raster_ready has +0.162 ns, and hold is +0.105 ns. The
frozen check found no cell added, removed, moved or resized, no change on
Via4, Metal5, TopVia1 or TopMetal1, and 231 nets rerouted (402 in release
1.2). Power is 30.20 mW and the static drop 0.061%. The project's scripts
gave the following.

=============================  =============================================
Script                         Result
=============================  =============================================
checks-final, eco-checks       pass (skew 0.336 ns, latency 1.837 to 2.173
                               ns, utilization 52.34%, ties 766)
check-cases, eco-masks-case    pass (every bad case failed; the masks check
                               failed on a Metal5 box added to the fix's GDS)
views, checks-views, eco-views pass (abstract 183 of 183 pins, models)
equivalence-final              pass, base against the frozen RTL
equivalence-final-case         pass, the changed gate found
eco-equivalence                pass, fix against the patched RTL
eco-equivalence-case           pass, the changed gate found
eco-masks                      pass, Metal1 to Metal4 and Via1 to Via3
own-checks                     pass (scan flush, reset X, foreign cells)
=============================  =============================================

``signoff run signoff/nde.toml --release`` and ``signoff run
signoff/nde_eco.toml --release`` then ran side by side on the same build,
with the record that the clean build had just written.

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS nde: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS nde_eco: 32 passed; not applicable: rebuilt, levels

The release runs took 27 and 30 minutes side by side, their DRC decks
1,183 s and 1,363 s. runs/signoff.csv is renewed from r23; the base's figures are those of
r22, and the fix's setup figure is now +0.1306 ns where r22 recorded
-3.4398 ns.

7. Spares, masks and dead gates
===============================

The fix took 57 logic spares and 3 flops from 12 modules in columns 4 to
7, and 500 spares stay free (``runs/r23_spares.csv``, ``make spares``).
The cells by kind are given in the following table.

==================  ========  ====  ====
Cell                In base   Used  Left
==================  ========  ====  ====
sg13g2_nand2_1      70        6     64
sg13g2_nor2_1       70        8     62
sg13g2_inv_1        70        11    59
sg13g2_nand3_1      35        5     30
sg13g2_a21oi_1      35        8     27
sg13g2_o21ai_1      35        3     32
sg13g2_a22oi_1      35        6     29
sg13g2_xor2_1       35        0     35
sg13g2_xnor2_1      35        0     35
sg13g2_mux2_1       35        0     35
sg13g2_buf_2        35        10    25
sg13g2_sdfrbpq_1    70        3     67
Total               560       60    500
==================  ========  ====  ====

The masks check read the following differences between the base's and
the fix's GDS (``runs/r23_masks.rpt``).

.. code-block:: text

   Metal1  510   Metal2 1437   Metal3 1233   Metal4  306
   Via1    510   Via2    927   Via3    306
   CHECK masks PASS 7 masks changed, all of them allowed

Three base gates are left dead by the fix: _38843_ (nor4_1), _29450_
(nand4_1) and _29451_ (a22oi_1), whose two B inputs found a tie. Their
other ten inputs stay on live nets, because no tie cell within the ties
check's bounds of eight loads and 80 um has room for them (the binding
tries both tie levels for each pin). They load those nets with 29.9 fF in
all (2.8 to 3.1 fF a pin in the typical Liberty), and sign-off's power
check gives the three gates 1.16 nW together (0.81 nW for _29450_), against
the block's 30 mW. Release 1.2 left four dead gates with eleven such
inputs; _29452_ now drives the rebuilt rdata_held[8].

8. Not run or not met
=====================

* The target of at most 7,000 repair and tie cells stays missed by the
  base (9,763 and 766), as in release 1.2 (``signoff/pending``).
* The ten inputs of the three dead gates stay on live nets (section 7).
* The pairing of base nets by random simulation passed two wrong mends
  (rdata_held[8] in release 1.2 and rdata_held[9] in version 4); the
  routed proof caught both, and flow/nde/patch.tcl lists them.
* The binding's estimate read raster_ready's path about 0.3 ns kinder than
  sign-off, and the flow's extraction 0.09 ns kinder. The search aims at
  1.0 ns for each end to cover it; a tighter estimate was not built.
* Before the clean build, sign-off's slack and electrical checks judged
  versions 4 and 25, its full run judged version 26 without the bridges
  (30 checks passed, antenna and the record's setup figure failed), and
  its antenna, routing and frozen checks judged version 27. The other
  versions were judged by the flow's timing and routing alone.
* The kit's metal density rules were not run, as in earlier releases.
