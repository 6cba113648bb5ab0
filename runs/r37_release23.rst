.. ===========================================================================
.. r37_release23.rst : repair behind the tree, layout of release 2.3
.. ===========================================================================

==================================================================
r37: Repair Behind the Tree, Layout and Sign-off of Release 2.3
==================================================================

1. Cause
========

Release 2.2's run r35 routed at 51.47%, under the project's band of 51.5%
to 52.5%, where release 2.1's r34 routed at 51.68% on the same outline. The
two placements held the same cell area (2,306,984 and 2,305,333 um2). The
difference arose behind the tree. r34 was rebuilt from its commit (fb1c893)
to the global route for this comparison, and repeated r34's areas at every
stage, so the two logs below are from the same flow on the two RTLs.

The setup repair after the tree aims at 0.3 ns. In r34 the tree left 164
ends under that margin, the worst at -0.825 ns in the gather, and the repair
sized 2,752 cells up to close them. In r35 the tree left only 3 ends under
the margin, at +0.265 ns, and the repair spent its pass mostly on area: it
downsized 1,665 cells and removed 1,216 buffers on paths that met, which took
the worst slack down to +0.212 ns, and it ended at +0.269 ns, short of its
margin. The repair on the global routes showed the same pattern (r34 from
-0.723 ns with 258 ends, 2,421 cells up; r35 from -0.122 ns with 86 ends,
1,768 up, and it stopped at +0.277 ns). The following table gives the
repairs' counts from the stage logs.

====================  ==========  ==========  ==========  ==========
Tree-stage repair     Ends under  Sized up    Sized down  Buffers
                      0.3 ns                              removed
====================  ==========  ==========  ==========  ==========
r34                   164         2,752       2,649       2,108
r35                   3           847         1,665       1,216
r37                   3           519         0           0
====================  ==========  ==========  ==========  ==========

So r35's smaller repair has two parts. Its placement met the margin after
the tree almost everywhere, which is no fault, and the repair then gave the
slack of met paths back for area. The second part is the fault. The margin
exists because the gather's wires read up to half again their estimate once
routed, and r35's routed slack before the ECO was +0.011 ns, where its stage
reports had read +0.285 ns.

2. Mend and trial
=================

The setup repair behind the tree and on the global routes now neither
downsizes cells nor removes buffers (``tree_setup_moves`` in
``flow/nde/clock.tcl``, commit 688a3bc). Area is still recovered at
placement, where the placement's repair downsized 3,450 cells in r35. The
margins, floorplan, outline, keep-out, pin table and RTL are release 2.2's,
and no cell was added for area.

Run r36 took r35's synthesis and placement and ran the flow of commit
688a3bc from the tree on, with the comment of ``tree_setup_moves`` in an
earlier wording. Run r37 then cloned commit 688a3bc into an empty folder and ran ``make
signoff THREADS=4 SIGNOFF_FLAGS=--record``. Its routed DEF is r36's byte for
byte (checksum 0124f1606b24ba295ceb23b36ae5098b), so the flow's figures
below are those of both runs.

3. Stages of r37
================

The flow's own figures at each stage are given below (slow corner setup,
fast corner hold, 5% derates, 0.26 ns of setup uncertainty; placement
estimates before the tree, the flow's extraction after routing), beside
release 2.2's r35.

==================  ===============  ===============  ==============  ============
Stage               r37 setup, hold  r35 setup, hold  r37 cell area   Overflow
                    (ns)             (ns)             um2             (r37)
==================  ===============  ===============  ==============  ============
Placement           -0.138           -0.138           2,306,984
Clock tree          +0.289, +0.075   +0.285, +0.076   2,367,525
Global route        +0.307, +0.076   +0.285, +0.079   2,378,184       25 edges
Routed, before ECO  +0.423, -0.004   +0.011, +0.006
Final               +0.423, +0.118   +0.083, +0.110   2,380,287
==================  ===============  ===============  ==============  ============

The areas include the macros. The placement is r35's. The global route had
22 gcell edges over capacity before the stage's repair and 25 (by 26
tracks) after the repair and its incremental route, against the gate's
limit of 100 (r35: 0 and 9). They lie where the banks' read buses enter
the gather (x 691 to 785 um, y 1,094 to 1,267 um) and in the gather's rows
north of the spine (x 1,339 to 1,649 um, y 1,382 to 1,411 um). The detailed
route ended with 0 violations. The routed ECO's first round inserted 248
hold buffers and resized 27 cells in the functional mode and 20 and 6 in
the shift mode; its second round found nothing to repair. The ECO trimmed
the clock of five banks (0 and 4 to 7), whose routed offsets were 0.563 to
0.638 ns against the stated 0.50 ns (r35 trimmed seven).

4. Worst routed paths
=====================

The worst path of each group on the final layout, at the slow corner on
sign-off's extraction (``make path-groups GROUPS_STAGE=6_final`` with
GROUPS_SPEF set to sign-off's slow-corner SPEF of r37), is given below
with the flow's own extraction beside it and release 2.2's figure.

=================================  ======  ======  ======  ==============
Group                              Ends    WNS ns  Flow    r35 (sign-off)
=================================  ======  ======  ======  ==============
SRAM read, 512x64 banks            512     0.422   0.423   0.365
SRAM read, 512x32 error row        64      0.520   0.526   0.553
SRAM inputs                        716     1.768   1.789   1.992
enc_tick                           1       1.645   1.653   1.694
Raster handshake and port          395     1.106   1.031   1.010
Lanes and diffusion loop           1,978   0.582   0.565   0.569
Gather and compensation            5,531   0.570   0.486   0.144
Interpolator                       1,165   1.008   0.928   1.005
Clock-gate enables                 680     1.211   1.191   1.120
Register port and head FIFO        6,035   1.298   1.214   1.209
Reset recovery                     5,265   1.880   1.837   1.372
Error row control, crossings       185     1.322   1.327   1.739
Reset removal, slow corner         5,255   0.639   0.642   0.870
=================================  ======  ======  ======  ==============

The gather, which bound release 2.2 at +0.144 ns, now keeps +0.570 ns.
The worst path of the block is a bank's read, from bank 2's SRAM into its
read register through four inverters, in sign-off's own report at +0.430
ns. Its SRAM is clocked 0.539 ns ahead of the flops' mean, within the
stated 0.50 ns and its tolerance, and the macro's own 6.80 ns from clock
to data takes most of the period.

.. code-block:: text

   Startpoint: u_linebuf.g_bank[2].u_bank.u_mem.u_sram
   Endpoint: u_linebuf.g_bank[2].u_bank.read_data[40]$_DFF_PP0_
        Cap     Slew    Delay     Time
                                1.3105 ^ u_sram/A_CLK
     22.618   0.0928   6.8046   8.1150 ^ u_sram/A_DOUT[40]
     59.330   0.0556   0.0662   8.1812 v rebuffer13720/Y (sg13g2_inv_8)
        ... 4 inverters in all ...
                       0.0085   8.3883 ^ read_data[40]$_DFF_PP0_/D
                                9.3042   clock at the read register
                      -0.2600   9.0442   clock uncertainty
                       0.0953   9.1395   clock reconvergence pessimism
                      -0.3214   8.8182   library setup time
                                0.4299   slack (MET)

5. Clocks and output ports
==========================

Each SRAM's offset is the flops' mean arrival less the latest arrival at
its clock pins, from the project's latency check at the tree stage and on
the final layout, where the flops' mean arrival is 1.849 ns.

=====================  ======  =====  ======  ==========
SRAM                   Stated  Tree   Routed  Insertion
=====================  ======  =====  ======  ==========
Bank 0                 0.50    0.580  0.529   1.320
Bank 1                 0.50    0.464  0.525   1.325
Bank 2                 0.50    0.500  0.539   1.310
Bank 3                 0.50    0.466  0.521   1.328
Bank 4                 0.50    0.542  0.462   1.387
Bank 5                 0.50    0.539  0.463   1.387
Bank 6                 0.50    0.544  0.481   1.369
Bank 7                 0.50    0.534  0.446   1.403
Error row 0            0.40    0.418  0.396   1.453
Error row 1            0.40    0.434  0.423   1.426
=====================  ======  =====  ======  ==========

The tree is r35's, built on the same placement. The flops read 1.729 to
2.047 ns of insertion and 0.318 ns of skew (r35: 1.709 to 2.031 ns, 0.322
ns), within the limits of 3.0 ns and 0.40 ns. ``make insertion`` gives
1.735 to 2.056 ns over the 7,810 clock pins at the slow corner, 1.105 to
1.316 ns at the typical and 0.748 to 0.894 ns at the fast.

The views' clock-to-output at 20 fF (slow corner, late, rising) is
1.151 ns for head_valid and 1.496 ns for reg_ack (r35: 1.148 and 1.532 ns).
The flops still drive logic inside the block beside their port buffers,
which remains open as in releases 2.1 and 2.2.

6. Cells
========

The routed cells by kind (``make kinds KINDS_STAGE=6_final``) are given
below against release 2.2's r35.

==================  ========  ========  ==========
Kind                r37       r35       r37 - r35
==================  ========  ========  ==========
Macros              10        10        0
Registers           7,900     7,900     0
Clock gates         680       680       0
Logic               21,322    21,279    +43
Spare cells         560       560       0
Tie cells           851       851       0
Clock tree          1,981     1,983     -2
Repair              9,182     8,290     +892
Antenna diodes      8         3         +5
Total               42,494    41,556    +938
==================  ========  ========  ==========

The cell area rose by 17,458 um2, which puts the routed utilization at
51.85% on the unchanged outline. 9,182 repair and 851 tie cells still miss
the target of 7,000.

7. Sign-off
===========

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` rebuilt the block from
synthesis to GDS, ran the sign-off configuration and then the project's
scripts. Sign-off passed every check it applies to the level, and every
project script passed.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 83 s
   PASS  slack        42 of 42 items passed, 102 s
   PASS  routing      6 of 6 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 360 s
   PASS  mutants      2 of 2 items passed, 392 s
   PASS  rtl          7 of 7 items passed, 508 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  lvs          11 of 11 items passed, 592 s
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst figures are given in the following table.

==========================  =============================================================
Figure                      r37
==========================  =============================================================
Setup, functional, slow     +0.430 ns, bank 2's SRAM into its read register (section 4)
Setup, typical and fast     +2.030 and +2.255 ns
Hold, fast, both modes      +0.110 ns, the removal check of the register side's reset
                            synchronizer from reg_rst_n (shift mode); the worst hold
                            check proper is +0.116 ns, between two tail registers of
                            the gather's row 3
Hold, slow and typical      +0.268 and +0.183 ns
Shift mode setup            +23.84 ns at the slow corner
Slew, capacitance, fanout   0 pins over in both modes at every corner
DRC, LVS, antenna           pass, no waiver
Static drop                 0.055% on VDD (0.657 mV), 0.646 mV on VSS, from the 741
                            and 702 feed points
Power, workload             33.27 mW at the typical corner (goal 40.0 mW)
Bench                       line 529 cycles, FIFO peak 280, latency 12 (goals 576, 16);
                            the 12 runs took 48 s
Coverage, mutants           99.28% of lines, 97.71% of branches; 100% and 100%
Die, cells, wire            5.471 mm2; 878,168 um2 of cells; 4,137 mm of wire
==========================  =============================================================

The project's scripts then gave the following.

=============================  =============================================
Script                         Result
=============================  =============================================
checks-cts                     pass: flops 1.893 to 2.180 ns, skew 0.287 ns,
                               SRAM offsets 0.418 to 0.580 ns
checks-final                   pass: utilization 51.85% at aspect 1.601,
                               keep-out, macros, 181 signal pins, 8 chains
                               of 7,900 flops, layers, 851 ties (at most 8
                               loads, 137.0 um), 560 spares in 35 modules
                               (1.87%, none taken), latency 1.729 to 2.047
                               ns, skew 0.318 ns, SRAM offsets 0.396 to
                               0.539 ns
check-cases                    pass: every bad case failed
views, checks-views            pass: abstract 183 of 183 pins, models of
                               the three corners
equivalence-final              pass, EQUIVALENT, routed netlist against the
                               RTL from any start state
equivalence-final-case         pass, NOT-EQUIVALENT on the changed gate
                               _37112_ (nand2 to nor2 in a lane's sum),
                               which its diagnosis names as the suspect
own-checks                     pass: scan flush of 8 chains (0 of 192 bits
                               wrong in each), reset from an unknown state
                               on the RTL, the synthesized and the routed
                               netlist (14 reads, no unknown output), 0
                               foreign cells in 30,402 and 200,304 cells
=============================  =============================================

The make target ended with exit 0 in 43 minutes, of which sign-off's run
took 34 (its DRC check ends last). ``signoff run signoff/nde.toml --release`` then ran on the same
build, with the record that the clean build had just written, and took 9
minutes. Its DRC ran without the kit's extra rules, as sign-off does for
a release of over 10,000 cells; the clean build's run had them.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 88 s
   PASS  rtl          7 of 7 items passed, 446 s
   PASS  lvs          11 of 11 items passed, 545 s
   PASS  drc          3 of 3 items passed, 552 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nde: 30 passed; not applicable: frozen, rebuilt, levels, faults

runs/signoff.csv is renewed from r37.

8. Not run or not met
=====================

* The target of at most 7,000 repair and tie cells is missed: 9,182 and
  851 (section 6, ``signoff/pending``).
* The output clock-to-output of head_valid and reg_ack stays above release
  1.1's (section 5).
* The global route after the tree has 25 edges over capacity, more than
  r35's 9, inside the gate's limit of 100; the detailed route is clean.
* The 12 bench runs took 48 s in the clean build's sign-off, over the 40 s
  that the plan aims at (39 s in the ``--release`` run).
* An ECO of release 2.1's routed database with the mends was not tried,
  because the new run met the band.
* The kit's metal density rules were not run, because the block has no
  metal fill; fill is the chip's.
* The two-lane design was not laid out.
