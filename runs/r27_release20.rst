.. ===========================================================================
.. r27_release20.rst : closure of release 2.0 at 130 MHz
.. ===========================================================================

==================================================
r27: Closure and Sign-off of Release 2.0 (130 MHz)
==================================================

1. Runs
=======

Release 2.0 closes the block at a core period of 7.692 ns (130 MHz) through
routing and sign-off. Its RTL, testbench and model are those of the first
step (commit 988c2dd, run r25, ``r24_trial130.rst``); no RTL was changed
for timing. The closure changed the scan chains' order, the global route's
gate, the SRAMs' clocks and the routed ECO, in the following runs.

=====  =========  ==================================================================
Run    Commit     What it judged
=====  =========  ==================================================================
r25    e6ff475    The first step: placement and tree at 7.692 ns, 177 gcell edges
                  over capacity after the tree; ``make grt`` again at 988c2dd, the
                  first step's head, gave the same 177 edges and the picture
                  ``r25_congestion.png``
r26    31a9354    Scan chains in bands, macro clocks: full flow to GDS and every
                  sign-off check but DRC, the levels, goals, faults and record (the
                  run was stopped before DRC ended); the project's latency check
                  failed on three banks' routed offsets
r27    792f197    Release 2.0: ``make signoff SIGNOFF_FLAGS=--record`` in an
                  empty build folder of a clean clone, then ``signoff run
                  signoff/nde.toml --release``
=====  =========  ==================================================================

Between r26 and r27 the flow gained the routed offset trim (99d204b), and
r27's commit adds the shift mode's constraint view (792f197). A rehearsal of
r27 at commit 731d82a, whose flow inputs are the same, ran to GDS and was
stopped at sign-off to take in the view; its routed DEF has the same
checksum as r27's (6f1a6616549fae6e3af2ed802a16e190), and the figures of
sections 3 to 6 were read on a copy of that build, with r27's own
sign-off SPEF where sign-off's extraction is named.

2. Violations by class
======================

Each class of violation that the closure met is given below with its cause,
its fix and the run that showed it closed.

=================  ============================  ===========================  ===========================
Class              Seen                          Cause                        Fix, and the run that closed it
=================  ============================  ===========================  ===========================
Global route       177 gcell edges over          The scan stitch sorted each  Each strip's snake keeps its
overflow after     capacity in r25 (gate 100),   strip's flops by x alone     40 um bands (45e6b88): 7,892
the tree           along the spine's east edge   after banding them, so hops  hops take 158 mm in place of
                   and at the spine's north      ran across the die: 1,746    1,746 mm, 31 exceed 200 um
                   mouth                         mm of scan wire, 2,858 hops  in place of 2,858. 0 edges
                                                 over 200 um, from the        (r26, r27;
                                                 banks' read registers in     ``r27_congestion.png``)
                                                 channel B to the gather
                                                 and the interpolator
Stale gate         The global route gate could   The router writes its        The gate reads the router's
                   read a congestion report      congestion report only       final overflow table from
                   left by an earlier run        when edges are over          its log, deletes an old
                                                 capacity                     report first, and fails on a
                                                                              missing or disagreeing
                                                                              figure (6c9b4b1); seen to
                                                                              fail with 8,334 edges at an
                                                                              adjustment of 0.6
SRAM read setup    Read windows +0.117 to        A bank's clock-to-output     Each SRAM is clocked early by
                   +0.248 ns after the tree in   with the late derate is      a branch of its own (0.5 ns
                   r25; -0.156 ns in r24 with    6.76 to 6.89 ns of the       banks, 0.4 ns error row,
                   a read register drawn into    7.692 ns period, and every   31a9354). Routed read
                   the spine                     SRAM was a sink of the       windows on sign-off's
                                                 flops' balanced tree         extraction +0.421 to +0.841
                                                                              ns, writes +1.548 ns or more
                                                                              (r27)
SRAM offset        Routed offsets of banks 2 to  The tap was chosen on the    The first functional ECO
drift              4 at 0.600 to 0.602 ns        tree stage's estimates; the  round puts a sg13g2_buf_2 in
                   against 0.5 ns in r26; the    routed wires of the flop     front of an SRAM more than
                   latency check's tolerance is  tree were 0.05 to 0.1 ns     0.05 ns earlier than stated
                   0.10 ns                       slower than estimated        (99d204b): banks 1 to 4
                                                                              trimmed, offsets 0.332 to
                                                                              0.546 ns (r27)
Routed hold        50 endpoints under the ECO's  Extracted wires; the worst   The routed ECO's first round
                   margin of 0.075 ns at the     (+0.008 ns) is bank 4's      inserts 232 hold buffers and
                   fast corner before the ECO,   data input A_DIN[34], whose  resizes 43 cells on extracted
                   worst +0.007 ns (functional)  clock the trim had just      wires, and routes 452 and 60
                   and +0.031 ns (shift) (r27)   delayed                      nets again; +0.113 ns after
                                                                              it (r27)
Repair cells       9,836 repair and 860 tie      scan_en and the core reset   Not met (``signoff/pending``,
                   cells routed against the      reach 13,057 pins under a    ``repair_cells``); the scan
                   target of 7,000               fanout limit of 8            fix took 863 placed repair
                                                                              cells off
=================  ============================  ===========================  ===========================

The congestion was read from the global route's report after the tree and
the nets whose routes crossed its edges; the pictures show the edges over
capacity as red squares on the tree's placement. ``r25_congestion.png`` is
run r25's flow (``make grt`` at commit 988c2dd, 177 edges), and
``r27_congestion.png`` is r27's rehearsal build (0 edges, so no square),
both drawn by ``flow/common/picture.tcl`` of this record's commit with the
report's edges as markers, as ``make congestion-picture`` draws them, and
scaled to 1,000 pixels wide. The candidates named for the
congestion (pin order at the bank edges, channel widths, density limits,
read registers held at their banks) were not tried, because the scan fix
alone removed every edge over capacity.

3. Stages of r27
================

The flow's own figures at each stage are given below (slow corner setup,
fast corner hold, 5% derates, 0.26 ns of setup uncertainty; placement
estimates before the tree, the flow's extraction after routing).

==================  ============  ===========  ==============  ============
Stage               Setup (ns)    Hold (ns)    Cell area um2   Overflow
==================  ============  ===========  ==============  ============
Placement           +0.110        not timed    2,303,992
Clock tree          +0.432        +0.075       2,361,401
Global route        +0.340        +0.076       2,373,654       0 edges
Routed, before ECO  +0.150        +0.007
Final               +0.148        +0.113       2,375,887
==================  ============  ===========  ==============  ============

The areas include the macros. The detailed route ended with 0 violations,
and the ECO's rounds with 0 after their repairs (93 and 16 in the first
passes). The final hold of the shift mode is +0.113 ns as well.

4. Worst routed paths
=====================

The worst path of each group on the final layout, at the slow corner on
sign-off's extraction (``make path-groups GROUPS_STAGE=6_final`` with
GROUPS_SPEF set to sign-off's slow-corner SPEF of r27), is given below;
the flow's own extraction reads each within 0.09 ns of it.

=================================  ======  ======  ============================
Group                              Ends    WNS ns  Flow's extraction (ns)
=================================  ======  ======  ============================
SRAM read, 512x64 banks            512     0.468   0.470
SRAM read, 512x32 error row        64      0.421   0.434
SRAM inputs                        716     1.548   1.569
enc_tick                           1       1.579   1.581
Raster handshake and port          395     1.353   1.328
Lanes and diffusion loop           1,978   0.767   0.724
Gather and compensation            5,531   0.232   0.148
Interpolator                       1,165   1.115   1.028
Clock-gate enables                 680     1.203   1.150
Register port and head FIFO        6,035   1.613   1.538
Reset recovery                     5,297   0.508   0.486
Error row control, crossings       185     1.532   1.472
Reset removal, slow corner         5,287   0.800   0.804
=================================  ======  ======  ============================

The gather's worst path on the flow's extraction runs from bank 5's read
register through the staging select into an entry of row 2:

.. code-block:: text

   Startpoint: u_linebuf.g_bank[5].u_bank.read_data[2]$_DFF_PP0_
   Endpoint: u_gather.g_row[2].g_segment[1].g_slot[2].entry_b[6]$_DFF_PP0_
    Fanout    Cap   Slew  Delay   Time
                          1.799  1.799   clock network delay (propagated)
        2   0.038  0.210  0.503  2.302 v read_data[2]/Q (sg13g2_sdfrbpq_1)
        4   0.195  0.512  0.532  2.833 v rebuffer14322/X (sg13g2_buf_2)
        6   0.054  0.992  0.903  4.099 v _33728_/Y (sg13g2_nand4_1)
        ... 14 more cells ...
        1   0.061  0.823  0.677  7.872 ^ remap15481/Y (sg13g2_a22oi_1)
        5   0.025  0.082  0.165  8.655 v fanout20169/X (sg13g2_buf_2)
                                 8.657   data arrival time
                          1.698  9.390   clock network delay (propagated)
                         -0.260  9.130   clock uncertainty
                          0.029  9.160   clock reconvergence pessimism
                         -0.355  8.804   library setup time
                                 0.148   slack (MET)

The reset recovery's worst path is the chain of 35 buffers from the core
reset synchronizer (+0.508 ns, 0.759 pF of wire), and the interpolator's
subtraction keeps +1.115 ns; neither needed an RTL change.

5. SRAM clocks and windows
==========================

Each SRAM's offset is the flops' mean arrival less the latest arrival at
its clock pins. The tree figures are the flow's at the clock-tree stage
(``4_cts.log``), the routed ones the project's latency check on the final
layout, where the flops' mean arrival is 1.801 ns. The read slack is the
SRAM's clock-to-output into its read register; the write slack is the worst
of its address, control and data pins, both on sign-off's extraction at
the slow corner.

=====================  ======  =====  ============  ==========  =====  =====
SRAM                   Stated  Tree   Routed        Insertion   Read   Write
=====================  ======  =====  ============  ==========  =====  =====
Bank 0                 0.50    0.506  0.546         1.255       0.561  1.808
Bank 1                 0.50    0.500  0.444 (trim)  1.357       0.468  2.121
Bank 2                 0.50    0.510  0.490 (trim)  1.311       0.683  1.873
Bank 3                 0.50    0.501  0.495 (trim)  1.306       0.671  1.868
Bank 4                 0.50    0.550  0.499 (trim)  1.302       0.742  1.910
Bank 5                 0.50    0.485  0.476         1.324       0.679  1.735
Bank 6                 0.50    0.473  0.525         1.276       0.832  3.112
Bank 7                 0.50    0.478  0.531         1.270       0.841  1.548
Error row 0            0.40    0.428  0.332         1.468       0.421  2.101
Error row 1            0.40    0.407  0.409         1.392       0.518  3.171
=====================  ======  =====  ============  ==========  =====  =====

The routed ECO found banks 1 to 4 at 0.551 to 0.606 ns and trimmed them.
Error row 0 sits 0.068 ns below its stated offset, within the check's 0.10
ns; the trim only delays a clock, so it does not raise an offset. The flops
read 1.667 to 1.982 ns of insertion and 0.315 ns of skew.

6. Cells
========

The routed cells by kind (``make kinds``) are given below against release
1.2's base (run r22, which release 1.3 kept).

==================  ========  ========  ==========
Kind                r27       r22       r27 - r22
==================  ========  ========  ==========
Macros              10        10        0
Registers           7,900     7,357     +543
Clock gates         680       615       +65
Logic               21,062    20,186    +876
Spare cells         560       560       0
Tie cells           860       766       +94
Clock tree          2,072     2,069     +3
Repair              9,836     9,763     +73
Antenna diodes      4         12        -8
Total               42,984    41,338    +1,646
==================  ========  ========  ==========

The clock tree holds the ten SRAM branch buffers (sg13g2_buf_8) and the
four trim buffers. Placement had 7,089 repair cells (7,952 in r25 before
the scan fix).

7. Sign-off
===========

Run r27 cloned commit 792f197 into an empty folder and ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, which rebuilt the block from synthesis
to GDS, ran the sign-off configuration and then the project's scripts, in
99 minutes, 75 of them in the DRC deck. The routed DEF has the rehearsal's
checksum. Sign-off passed every check it applies to the level.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 98 s
   PASS  antenna      1 of 1 items passed, 183 s
   PASS  electrical   19 of 19 items passed, 250 s
   PASS  crossings    6 of 6 items passed, 254 s
   PASS  slack        42 of 42 items passed, 260 s
   PASS  gatesim      24 of 24 items passed, 656 s
   PASS  power        5 of 5 items passed, 754 s
   PASS  routing      6 of 6 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 846 s
   PASS  rtl          7 of 7 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1046 s
   PASS  lvs          11 of 11 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 4479 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst figures, from the run's report, are given in the following
table.

==========================  =============================================================
Figure                      r27
==========================  =============================================================
Setup, functional, slow     +0.232 ns, bank 5's read register to a row 2 staging entry
                            (the gather's path of section 4)
Setup, typical and fast     +2.004 and +2.227 ns, enc_tick into u_interp.tick
Hold, fast, both modes      +0.112 ns, u_gather.row_select[2][3][5] to the scan input
                            (SCD) of row_select[3][3][5]
Hold, slow and typical      +0.300 and +0.192 ns, u_raster.rast_data[4] to bank 1's
                            A_DIN[4]
Output setup and hold       +1.611 ns (scan_out[4]) and +0.210 ns (scan_out[0])
Shift mode setup            +25.3 ns at the slow corner
Slew, capacitance, fanout   0 pins over in both modes at every corner
DRC, LVS, antenna           862 rules of the deck passed; 201,259 instances, 43,741 nets and
                            183 ports compared, no open or short; 0 nets over a ratio
Static drop                 0.069% on VSS (0.825 mV), 0.054% on VDD (0.643 mV), from the
                            741 and 702 feed points
Power, workload             32.88 mW at the typical corner (goal 40.0 mW)
Bench                       line 529 cycles, FIFO peak 280, latency 12 (goals 576, 16)
Mutants, coverage           100% of 30 and of 20 control; lines 99.27%, branches 97.70%
Die, cells, wire            5.471 mm2; 873,768 um2 of cells; 3,975 mm of wire
==========================  =============================================================

The project's scripts then gave the following.

=============================  =============================================
Script                         Result
=============================  =============================================
checks-final                   pass: utilization 51.76% at aspect 1.601,
                               keep-out, macros, pins, 8 chains of 7,900
                               flops, layers, 860 ties (at most 8 loads,
                               133.9 um), latency 1.667 to 1.982 ns at the
                               flops, skew 0.315 ns, SRAM offsets 0.332 to
                               0.546 ns
check-cases                    pass (every bad case failed)
views, checks-views            pass: abstract 183 of 183 pins, models of
                               the three corners
equivalence-final              pass, EQUIVALENT, routed netlist against the
                               RTL from any start state
equivalence-final-case         pass, NOT-EQUIVALENT on the changed gate
                               _33294_ (nand2 to nor2 in a lane's sum)
own-checks                     pass: scan flush of 8 chains (0 of 192 bits
                               wrong in each), reset from an unknown state
                               on the RTL, the synthesized and the routed
                               netlist (14 reads, no unknown output), 0
                               foreign cells in 30,321 and 201,259 cells
spares (added after r27)       pass on r27's routed DEF: 560 cells in 35
                               modules, 1.89% of 29,642 logic cells,
                               registers and clock gates, all free
=============================  =============================================

The spares check (85d506a) was written after r27 and run on r27's routed
DEF by hand; it is part of ``make signoff`` from that commit on.

``signoff run signoff/nde.toml --release`` then ran on the same build, with
the record that the clean build had just written.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 275 s
   PASS  lvs          11 of 11 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 1584 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nde: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 27 minutes, its DRC deck 1,584 s with nothing else
running beside it but short checks of the rehearsal build.

runs/signoff.csv is renewed from r27. It keeps the rows of the level
nde_eco from release 1.3's run r23, because that level left the head with
release 2.0 and sign-off writes only the level that it ran.

8. Not run or not met
=====================

* The target of at most 7,000 repair and tie cells is missed (section 6,
  ``signoff/pending``).
* The kit's metal density rules were not run, because the block has no
  metal fill; fill is the chip's.
* The project's latency check at the tree stage (``make checks-cts``, run
  on the rehearsal build) fails: on its own wire estimate of the placed
  DEF it reads the flops at 2.107 to 2.469 ns (0.363 ns of skew) and the
  SRAM offsets at 0.382 to 0.603 ns, banks 2, 3, 4, 6 and 7 more than
  0.10 ns from 0.5 ns. The flow's estimate of the same stage, from which
  the taps were chosen, gave 0.407 to 0.550 ns (section 5), and the
  routed check on extraction passes. The two estimates were not brought
  together; the routed check judges the offsets.
* The r26 sign-off run was stopped before its DRC ended, so r26 has no
  DRC, levels, goals or record figures.
* The global route gate reads the route before the stage's repair (0
  edges). The incremental route after that repair reported "an overflow
  of 220" and rerouted the nets around it in up to 50 passes, and printed
  no figure after them; the detailed route then ended with 0 violations.
  The incremental route's final overflow was not read.
* The sign-off DRC took 4,479 s, against 2,932 s for release 1.3's r23,
  with the CI run and the project's checks of the rehearsal build beside
  it for part of the time.
