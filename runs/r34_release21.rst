.. ===========================================================================
.. r34_release21.rst : layout and sign-off of release 2.1
.. ===========================================================================

==================================================
r34: Layout and Sign-off of Release 2.1 (130 MHz)
==================================================

1. Runs
=======

Release 2.1 lays out the RTL of its function step (``release21_function.rst``)
on release 2.0's floorplan at a core period of 7.692 ns. Before the closure
runs the flow took in what release 2.0 left open: the global route gate
reads the route after the stage's repair, the tree-stage latency check
shares the flow's wire estimate and runs in ``make signoff``, the flops of
the head and register outputs are moved to their pins after global
placement, the mean flop arrival and the SRAM trim point are written once,
the insertion report stops on a pin with no arrival, and ``--record``
starts from an empty runs/signoff.csv. The runs were the following.

=====  ==============  =================================================================
Run    Commit          What it judged
=====  ==============  =================================================================
r28    95f234d         The 2.1 RTL on release 2.0's flow, to GDS, with sign-off's slack
                       and electrical checks: setup +0.230 ns, hold +0.108 ns
r29    8bc776b         The 2.1 RTL with the mended flow, to GDS: setup -0.179 ns at the
                       gather on the flow's extraction
r30    0bf3c4c and a   Setup repair on the global routes at 0.3 ns (eight threads):
       working tree    +0.119 ns, hold +0.113 ns on the flow's extraction
r31    0bf3c4c with    Setup repair at 0.3 ns after the tree and on the global routes
       8869da8's       (four threads, in a copy of the build from the tree on): +0.355
       margins         ns on the flow's extraction, +0.425 ns on sign-off's, hold
                       +0.112 ns
r32    8869da8         ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in an empty
                       build folder of a clean clone: the same layout as r31, with 113
                       pins in another order inside their groups than release 2.0's
r33    fb1c893         Pins placed from release 2.0's table, to GDS in the development
                       folder (four threads): +0.174 ns on the flow's extraction, +0.248
                       ns on sign-off's, hold +0.110 ns
r34    fb1c893         Release 2.1: ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in
                       an empty build folder of a clean clone, then ``signoff run
                       signoff/nde.toml --release``
=====  ==============  =================================================================

The layout inputs of 0bf3c4c are those of 8bc776b, which differ from
95f234d's in the flow alone. r34 repeated r33's flow figures at every
stage, the routed ECO's lines included, since both ran the same inputs at
four threads; r32 likewise repeated r31's.

2. Violations by class
======================

Each class of violation that the closure met is given below with its cause,
its fix and the run that showed it closed.

=================  ============================  ===========================  ===========================
Class              Seen                          Cause                        Fix, and the run that closed it
=================  ============================  ===========================  ===========================
Gather setup       -0.371 ns at the routed       The worst path's a22oi_1     Setup repair after the tree
after routing      stage and -0.179 ns after     drove 234 um of wire to      and on the global routes
                   the routed ECO (r29), 49      three loads: 0.035 pF on     aims at 0.3 ns in place of
                   ends, from                    the global route's           0.1 ns (8869da8). Routed
                   u_gather.step_index[2][1]     estimate, 0.054 pF           +0.355 ns (r31, r32), +0.174
                   into row 3's staging          extracted, and 0.079 pF      ns with the pins of 2.0
                   entries; +0.206 ns on the     once the ECO moved a load    (r33, r34), flow's
                   global route                  42 um. The routed repair     extraction
                                                 found no move (19 cells
                                                 resized, WNS -0.148 ns)
Pin order          113 pins of the raster,       The pin placer orders the    The floorplan places every
                   head and register groups in   pins inside each group       pin from a table of release
                   another order than release    from the netlist, which      2.0's places
                   2.0's (r32)                   the RTL change altered       (``flow/nde/pin_places.tcl``,
                                                                              fb1c893). All 181 pins at
                                                                              r27's points and shapes
                                                                              (r33, r34)
Routed hold        +0.047 ns (functional) and    Extracted wires              The routed ECO's first round:
                   +0.009 ns (shift) at the                                   +0.116 and +0.112 ns after
                   fast corner before the ECO,                                it (r34)
                   under its 0.075 ns margin
Output clock to    head_valid 1.714 ns and       The flops now sit at their   Not closed, within the
output             reg_ack 1.798 ns at the port  pins, but each also feeds    budgets of 7.5 and 20 ns
                   (r34; r27: 2.097 and 1.688    logic inside the block,      (section 5)
                   ns)                           0.092 and 0.115 pF away
Repair cells       9,293 repair and 847 tie      scan_en and the core reset   Not met (``signoff/pending``,
                   cells routed against the      reach about 13,000 pins      ``repair_cells``)
                   target of 7,000 (r34)         under a fanout limit of 8
=================  ============================  ===========================  ===========================

The gather's path was read stage by stage on r29's global route and on its
routed and final databases (``report_checks`` through the a22oi_1 output,
``report_net`` on its net). The routed repair was also tried on r29's
final database with its default moves and with sizing and buffering alone,
and ended at -0.179 ns each time. r30 raised the global route's margin
alone and routed at +0.119 ns; r31 raised the tree stage's as well and
routed at +0.355 ns, and that pair is the fix.

3. Stages of r34
================

The flow's own figures at each stage are given below (slow corner setup,
fast corner hold, 5% derates, 0.26 ns of setup uncertainty; placement
estimates before the tree, the flow's extraction after routing), beside
r29's.

==================  ===============  ===============  ==============  ============
Stage               r34 setup, hold  r29 setup, hold  r34 cell area   Overflow
                    (ns)             (ns)             um2             (r34)
==================  ===============  ===============  ==============  ============
Placement           -0.104           +0.199           2,305,333
Clock tree          +0.368, +0.075   +0.297, +0.075   2,358,447
Global route        +0.446, +0.053   +0.221, +0.076   2,370,715       6 edges
Routed, before ECO  +0.038, +0.047   -0.371, -0.004
Final               +0.174, +0.116   -0.179, +0.118   2,372,587
==================  ===============  ===============  ==============  ============

The areas include the macros. Placement repairs to a margin of 0, and the
tree stage's repair to 0.3 ns then took the placement's -0.104 ns up. The
global route had 1 gcell edge over capacity before the stage's repair and
6 (by 6 tracks) after the repair and its incremental route, which is the
figure that the gate now reads, against its limit of 100 (r31: 0 and 0).
The detailed
route ended with 0 violations, and so did the ECO's first round, which
inserted 213 hold buffers and resized 28 cells in the functional mode and
33 and 2 in the shift mode; its second round found nothing to repair. No
SRAM needed a trim in r34 (r32 trimmed all eight banks, at 0.556 to 0.615
ns).

4. Worst routed paths
=====================

The worst path of each group on the final layout, at the slow corner on
sign-off's extraction (``make path-groups GROUPS_STAGE=6_final`` with
GROUPS_SPEF set to sign-off's slow-corner SPEF of r34), is given below
with the flow's own extraction beside it and release 2.0's figure.

=================================  ======  ======  ======  ==============
Group                              Ends    WNS ns  Flow    r27 (sign-off)
=================================  ======  ======  ======  ==============
SRAM read, 512x64 banks            512     0.522   0.523   0.468
SRAM read, 512x32 error row        64      0.520   0.525   0.421
SRAM inputs                        716     1.355   1.392   1.548
enc_tick                           1       1.601   1.608   1.579
Raster handshake and port          395     1.316   1.324   1.353
Lanes and diffusion loop           1,978   0.869   0.825   0.767
Gather and compensation            5,531   0.248   0.174   0.232
Interpolator                       1,165   1.006   0.932   1.115
Clock-gate enables                 680     1.130   1.082   1.203
Register port and head FIFO        6,035   1.646   1.557   1.613
Reset recovery                     5,297   1.599   1.559   0.508
Error row control, crossings       185     1.515   1.489   1.532
Reset removal, slow corner         5,287   0.724   0.727   0.800
=================================  ======  ======  ======  ==============

The gather's worst path on the flow's extraction runs from the step
counter of group 2 through the staging select into an entry of row 2. Its
longest wire stage is now an a22oi_1 into 0.044 pF, where r29's was the
same cell into 0.079 pF.

.. code-block:: text

   Startpoint: u_gather.step_group[2][3]$_DFF_PP0_
   Endpoint: u_gather.g_row[2].g_segment[0].g_slot[1].entry_a[10]$_DFF_PP0_
    Fanout    Cap   Slew  Delay   Time
                                 1.812   clock network delay (propagated)
        2   0.011  0.083  0.376  2.187 v step_group[2][3]/Q (sg13g2_sdfrbpq_1)
        3   0.075  0.248  0.328  3.070 ^ _24118_/X (sg13g2_or2_2)
        3   0.044  0.608  0.536  5.505 ^ _32229_/Y (sg13g2_a22oi_1)
        ... 26 cells in all ...
        8   0.044  0.095  0.264  8.687 ^ rebuffer20179/X (sg13g2_buf_4)
                                 8.689   data arrival time
                          1.703  9.395   clock network delay (propagated)
                         -0.260  9.135   clock uncertainty
                          0.064  9.199   clock reconvergence pessimism
                         -0.336  8.863   library setup time
                                 0.174   slack (MET)

5. Clocks and output ports
==========================

Each SRAM's offset is the flops' mean arrival less the latest arrival at
its clock pins. The tree figures are the flow's at the clock-tree stage
(``4_cts.log``), the routed ones the project's latency check on the final
layout, where the flops' mean arrival is 1.849 ns. The read slack is the
SRAM's clock-to-output into its read register; the write slack is the worst
of its address, control and data pins, both on sign-off's extraction at
the slow corner.

=====================  ======  =====  ======  ==========  =====  =====
SRAM                   Stated  Tree   Routed  Insertion   Read   Write
=====================  ======  =====  ======  ==========  =====  =====
Bank 0                 0.50    0.512  0.491   1.358       0.641  1.891
Bank 1                 0.50    0.505  0.492   1.357       0.630  1.663
Bank 2                 0.50    0.521  0.487   1.363       0.832  1.826
Bank 3                 0.50    0.483  0.485   1.364       0.522  2.349
Bank 4                 0.50    0.507  0.518   1.331       0.710  1.357
Bank 5                 0.50    0.497  0.519   1.330       0.729  1.355
Bank 6                 0.50    0.516  0.511   1.338       0.835  2.231
Bank 7                 0.50    0.507  0.510   1.339       0.834  2.230
Error row 0            0.40    0.398  0.387   1.462       0.520  2.011
Error row 1            0.40    0.398  0.410   1.440       0.525  3.388
=====================  ======  =====  ======  ==========  =====  =====

No SRAM was trimmed. The flops read 1.782 to 2.063 ns of insertion and
0.281 ns of skew (r27: 1.667 to 1.982 ns, 0.315 ns). The tree-stage
latency check (``make checks-cts``), now on the flow's wire estimate,
passes on r34's tree with the offsets that the flow chose.

The head and register output flops stand within 65 um of their pins, where
r27 left them 430 to 855 um away. The two ports that release 2.0's record
named are given below at the slow corner on the flow's extraction, from
the clock edge at the port to the pin.

==============  ==============  ==============  ========================
Port            r34             r27             Release 1.1 (model)
==============  ==============  ==============  ========================
head_valid      1.714 ns        2.097 ns        1.353 ns
reg_ack         1.798 ns        1.688 ns        0.997 ns
==============  ==============  ==============  ========================

Each flop now drives its port buffer beside it, and also the logic inside
the block that reads it: 0.092 pF of wire on head_valid's flop and 0.115
pF on reg_ack's, where r27's wire ran the other way, from the flop to the
pin. A second flop for the port, or a buffer beside the flop for the inside
loads, would take the wire off. A buffer kept beside each of the 43 flops
was tried before r29 (on release 2.0's RTL): reg_ack came to 1.068 ns, but
the clock tree and the routed ECO then went wrong (setup -4.291 ns) for a
cause that was not found, so it was not kept. The release 1.1 figures are
its timing model's clock-to-output at 20 fF; 1.1's layout was not rebuilt.
Both ports stay far inside their budgets (7.5 ns of 16.666 ns, 20 ns of 50
ns).

6. Cells
========

The routed cells by kind (``make kinds``) are given below against release
2.0's r27.

==================  ========  ========  ==========
Kind                r34       r27       r34 - r27
==================  ========  ========  ==========
Macros              10        10        0
Registers           7,900     7,900     0
Clock gates         680       680       0
Logic               20,938    21,062    -124
Spare cells         560       560       0
Tie cells           847       860       -13
Clock tree          2,000     2,072     -72
Repair              9,293     9,836     -543
Antenna diodes      5         4         +1
Total               42,233    42,984    -751
==================  ========  ========  ==========

7. Sign-off
===========

Run r34 cloned commit fb1c893 into an empty folder and ran ``make signoff
THREADS=4 SIGNOFF_FLAGS=--record``, which rebuilt the block from synthesis
to GDS, ran the sign-off configuration and then the project's scripts, in
108 minutes, 88 of them in the DRC deck, with r32's sign-off run beside it
for about half an hour. The routed DEF has r33's
checksum (e8e13d54694b9bda55f1fe8c2d3f41ff). Sign-off passed every check it
applies to the level.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 85 s
   PASS  antenna      1 of 1 items passed, 157 s
   PASS  electrical   19 of 19 items passed, 217 s
   PASS  crossings    6 of 6 items passed, 220 s
   PASS  slack        42 of 42 items passed, 231 s
   PASS  gatesim      24 of 24 items passed, 733 s
   PASS  routing      6 of 6 items passed, 793 s
   PASS  power        5 of 5 items passed, 798 s
   PASS  mutants      2 of 2 items passed, 848 s
   PASS  rtl          7 of 7 items passed, 1020 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  lvs          11 of 11 items passed, 1481 s
   PASS  drc          3 of 3 items passed, 5271 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst figures, from the run's report, are given in the following
table.

==========================  =============================================================
Figure                      r34
==========================  =============================================================
Setup, functional, slow     +0.248 ns, u_gather.step_group[2][3] to a row 2 staging entry
                            (the gather's path of section 4)
Setup, typical and fast     +2.009 and +2.229 ns, enc_tick into u_interp.tick
Hold, fast, both modes      +0.110 ns (shift) and +0.114 ns (functional),
                            u_gather row 1 segment 1 entry_b[3] to the scan input (SCD)
                            of row 1 segment 2 entry_a[3]
Hold, slow and typical      +0.316 and +0.191 ns, the same pair
Output setup and hold       +1.453 ns (raster_ready) and +0.155 ns (head_data[7], fast)
Shift mode setup            +23.79 ns at the slow corner
Slew, capacitance, fanout   0 pins over in both modes at every corner
DRC, LVS, antenna           862 rules of the deck passed; 199,818 instances, 42,989 nets and
                            183 ports compared, no open or short; 0 nets over a ratio
Static drop                 0.061% on VDD (0.726 mV), 0.057% on VSS (0.684 mV), from the
                            741 and 702 feed points
Power, workload             32.88 mW at the typical corner (goal 40.0 mW)
Bench                       line 529 cycles, FIFO peak 280, latency 12 (goals 576, 16)
Mutants, coverage           100% of 30 and of 20 control; lines 99.27%, branches 97.70%
Die, cells, wire            5.471 mm2; 870,467 um2 of cells; 3,843 mm of wire
==========================  =============================================================

The project's scripts then gave the following.

=============================  =============================================
Script                         Result
=============================  =============================================
checks-cts                     pass: the tree stage on the flow's wire
                               estimate, flops 1.996 to 2.252 ns, skew
                               0.257 ns, SRAM offsets 0.400 to 0.514 ns
checks-final                   pass: utilization 51.68% at aspect 1.601,
                               keep-out, macros, pins, 8 chains of 7,900
                               flops, layers, 847 ties (at most 8 loads,
                               138.4 um), 560 spares in 35 modules (1.90%,
                               none taken), latency 1.782 to 2.063 ns at
                               the flops, skew 0.281 ns, SRAM offsets 0.387
                               to 0.519 ns
check-cases                    pass: every bad case failed, the global route
                               gate's four and the insertion report's stop
                               among them
views, checks-views            pass: abstract 183 of 183 pins, models of
                               the three corners
equivalence-final              pass, EQUIVALENT, routed netlist against the
                               RTL from any start state
equivalence-final-case         pass, NOT-EQUIVALENT on the changed gate
                               _35614_ (nand2 to nor2 in a lane's sum), in
                               11 minutes
own-checks                     pass: scan flush of 8 chains (0 of 192 bits
                               wrong in each), reset from an unknown state
                               on the RTL, the synthesized and the routed
                               netlist (14 reads, no unknown output), 0
                               foreign cells in 30,409 and 199,818 cells
=============================  =============================================

``signoff run signoff/nde.toml --release`` then ran on the same build, with
the record that the clean build had just written, beside the project's
scripts of the clean build.

.. code-block:: text

   SIGNOFF PASS nde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 235 s
   PASS  lvs          11 of 11 items passed, 1308 s
   PASS  drc          3 of 3 items passed, 1408 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nde: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 24 minutes, its DRC deck 1,408 s, with the clean
build's project scripts beside it for its first 15 minutes.

runs/signoff.csv is renewed from r34. The recorded make target removed the
old file first, so it holds the level nde alone; release 1.3's rows of the
level nde_eco, which release 2.0's file still carried, are gone.

8. Not run or not met
=====================

* The target of at most 7,000 repair and tie cells is missed (section 6,
  ``signoff/pending``).
* The output clock-to-output of head_valid and reg_ack stays above release
  1.1's (section 5).
* r32 was stopped in its DRC deck after about 70 minutes, once its pin
  order was found changed; its other sign-off checks had passed. r28 to r31 and r33
  ran sign-off's slack and electrical checks only, or none.
* The kit's metal density rules were not run, because the block has no
  metal fill; fill is the chip's.
* The two-lane design was not laid out.
* The shift mode's figures come from sign-off's run; the flow's ECO rounds
  time both modes, and the path groups of section 4 are the functional
  mode's.
