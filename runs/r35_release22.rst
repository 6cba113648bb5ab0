.. ===========================================================================
.. r35_release22.rst : register port mends, layout and sign-off of release 2.2
.. ===========================================================================

==============================================================
r35: Register Port Mends, Layout and Sign-off of Release 2.2
==============================================================

1. Function
===========

Release 2.2 mends three faults of release 2.1's register port around
resets. Each showed in directed simulations of nde_top at four and two
lanes and on the sky130 reference alike, and each was mended at its cause
in the RTL (commit 705ee85):

* ``nde_regs``: the read data held for the register side was cleared by the
  core reset. An acknowledge that had already reached the register side's
  first synchronizer stage when rst_n fell still completed there and loaded
  reg_rdata from the cleared word, so a read of ID returned 0x00000000 with
  a good acknowledge. The word is now off the core reset, and nothing loads
  it again before the error-row clear has ended. The acknowledge itself is
  the only other value that the register side takes from the core side.
* ``nde_headout``: the fill that FIFO_PEAK follows was cleared by the
  discard flag, which sees a core reset only through a synchronizer, about
  four cycles late. After a reset of one to four cycles FIFO_PEAK took the
  fill from before it as soon as rst_n rose, 316 words at four lanes. The
  fill and the lanes' hold are now also cleared while flush_wait is set,
  which rst_n sets at once. The hold's change only acts in the cycles
  before the discard flag follows.
* ``nde_regs`` and ``nde_errrow``: a flag access that waited for the end of
  a line kept its request up after a register-side reset had cut it short,
  until the error row timed it out. A flag access raised as the register
  side left reset then waited for that time-out and for its own, up to
  4,856 cycles. The request is now withdrawn in a cycle in which the error
  row can neither start nor time it out (``flag_queued``).

The testbench gained one test for each fault (commit 01c8b9d). Each fails
on release 2.1's RTL (commit 6757521 with the new testbench) and passes on
release 2.2's, in the simulator of ``tools/`` at 7.692 ns at four and two
lanes, as given in the following table. At 12.5 ns release 2.1's RTL fails
them too (5, 1 and 2 errors), and sign-off's sky130 bench, which runs them
on the reference at 12.5 ns, passes on release 2.2's.

==============  ==========================================  ============================  ==============================
Test            What it does                                Release 2.1's RTL             Release 2.2's RTL
==============  ==========================================  ============================  ==============================
reset_ack       A core reset of 1 to 14 cycles falls at     8 errors: reads of ID and     pass: each kind seen both
                each core cycle of a read of ID, a read     LINE_PITCH acknowledged 7     ways, about 6 acknowledged
                and a write of LINE_PITCH in turn (45       to 19 cycles after rst_n      across the reset and 4 to 5
                trials). An access acknowledged before      fell return 0x00000000        performed after the clear
                the clear ends returns the value from
                before the reset (a write is undone by
                it); any other is performed after the
                clear
reset_peak      A full head FIFO and a core reset of 1, 2   1 error: FIFO_PEAK 316 (58    pass: FIFO_PEAK 0 after each
                and 4 cycles; FIFO_PEAK must read 0 at      at two lanes) after the       reset
                the first access after the clear            one-cycle reset
flag_abandon    A waiting flag read cut by reg_rst_n 20     2 errors: acknowledged after  pass: 2,477 and 2,483 cycles,
                and 600 cycles in; a flag read raised as    4,856 and 4,270 cycles        the time-out of 2,434 and the
                the register side leaves reset must time                                  synchronizers
                out after its own wait alone
==============  ==========================================  ============================  ==============================

Two changes of the testbench's own came with the tests. A wait for
core_edge returned at once in sign-off's simulator when a reg_clk edge fell
at the same time, which lost a one-cycle core reset, so the new tests reset
through ``core_reset_cycles``, which counts sampled edges. The port monitor
took a core reset's fall only at reg_clk edges, so a reset shorter than a
reg_clk cycle could escape it and an acknowledge across it was reported as
one in the clear; it now also takes the fall from the core side. No other
check changed. The tests joined existing runs, so the bench keeps 12 runs
on both kits and at two lanes.

The mends left the synthesized design at 30,402 cells with the ten SRAMs
(release 2.1: 30,409) and 7,900 registers.

2. Runs
=======

Run r35 cloned commit 01c8b9d into an empty folder and ran ``make signoff
THREADS=4 SIGNOFF_FLAGS=--record``, then ``signoff run signoff/nde.toml
--release`` on the same build. The floorplan, pin table, flow and margins
are release 2.1's, so no ECO of release 2.1's database was needed: the
layout is a new run on the same floorplan and pins. A first clone of commit
705ee85, whose RTL and flow are the same, ran the flow to the same routed
DEF (checksum 2c3350aa7615f06bdc4240bb719ca8e7) and was stopped in its
sign-off run, since r35 repeated it at every stage.

3. Stages of r35
================

The flow's own figures at each stage are given below (slow corner setup,
fast corner hold, 5% derates, 0.26 ns of setup uncertainty; placement
estimates before the tree, the flow's extraction after routing), beside
release 2.1's r34.

==================  ===============  ===============  ==============  ============
Stage               r35 setup, hold  r34 setup, hold  r35 cell area   Overflow
                    (ns)             (ns)             um2             (r35)
==================  ===============  ===============  ==============  ============
Placement           -0.138           -0.104           2,306,984
Clock tree          +0.285, +0.076   +0.368, +0.075   2,352,563
Global route        +0.285, +0.079   +0.446, +0.053   2,360,594       9 edges
Routed, before ECO  +0.011, +0.006   +0.038, +0.047
Final               +0.083, +0.110   +0.174, +0.116   2,362,829
==================  ===============  ===============  ==============  ============

The areas include the macros. The global route had no gcell edge over
capacity before the stage's repair and 9 (by 9 tracks) after the repair
and its incremental route, against the gate's limit of 100 (r34: 1 and 6).
The detailed route ended with 0 violations. The routed ECO's first round
inserted 253 hold buffers and resized 30 cells in the functional mode, and
21 and 4 in the shift mode, where hold stood at -0.099 ns before it; its
second round inserted 4 hold buffers and found two setup ends it could not
raise above the repair's margin, at +0.096 ns. The ECO trimmed the clock of
seven banks, whose routed offsets were 0.555 to 0.627 ns against the stated
0.50 ns (r34 trimmed none).

4. Worst routed paths
=====================

The worst path of each group on the final layout, at the slow corner on
sign-off's extraction (``make path-groups GROUPS_STAGE=6_final`` with
GROUPS_SPEF set to sign-off's slow-corner SPEF of r35), is given below
with the flow's own extraction beside it and release 2.1's figure.

=================================  ======  ======  ======  ==============
Group                              Ends    WNS ns  Flow    r34 (sign-off)
=================================  ======  ======  ======  ==============
SRAM read, 512x64 banks            512     0.365   0.368   0.522
SRAM read, 512x32 error row        64      0.553   0.557   0.520
SRAM inputs                        716     1.992   1.964   1.355
enc_tick                           1       1.694   1.691   1.601
Raster handshake and port          395     1.010   0.998   1.316
Lanes and diffusion loop           1,978   0.569   0.560   0.869
Gather and compensation            5,531   0.144   0.083   0.248
Interpolator                       1,165   1.005   0.916   1.006
Clock-gate enables                 680     1.120   1.059   1.130
Register port and head FIFO        6,035   1.209   1.137   1.646
Reset recovery                     5,265   1.372   1.312   1.599
Error row control, crossings       185     1.739   1.711   1.515
Reset removal, slow corner         5,255   0.870   0.873   0.724
=================================  ======  ======  ======  ==============

The gather's worst path now starts at a bank's read register. It runs
through the compensation's read select and sum into a staging entry of
row 0, 24 cells, with 0.196 pF on the read register's output. Of the
mended logic, only the lanes' hold is the worst end of its group: the
register port and head FIFO group ends at u_headout.fifo_hold, from the
gather's word_valid through the FIFO's fill, at +1.209 ns (r34: +1.646 ns
at another end). The bank read group lost 0.16 ns; its worst end is bank
2's read, +0.365 ns, a bank whose clock the ECO trimmed.

.. code-block:: text

   Startpoint: u_linebuf.g_bank[4].u_bank.read_data[42]$_DFF_PP0_
   Endpoint: u_gather.g_row[0].g_segment[3].g_slot[2].entry_b[8]$_DFF_PP0_
    Fanout    Cap   Slew  Delay   Time
                                 1.983   clock network delay (propagated)
        5   0.196  0.525  0.760  2.743 v read_data[42]/Q (sg13g2_sdfrbpq_2)
        1   0.036  0.692  0.772  4.112 v _28402_/Y (sg13g2_nand4_1)
        ... 24 cells in all ...
        8   0.049  0.063  0.221  8.835 ^ rebuffer24682/X (sg13g2_buf_8)
                                 8.840   data arrival time
                          1.787  9.479   clock network delay (propagated)
                         -0.260  9.219   clock uncertainty
                          0.030  9.249   clock reconvergence pessimism
                         -0.325  8.924   library setup time
                                 0.083   slack (MET, flow's extraction)

5. Clocks and output ports
==========================

Each SRAM's offset is the flops' mean arrival less the latest arrival at
its clock pins, from the project's latency check at the tree stage and on
the final layout, where the flops' mean arrival is 1.837 ns.

=====================  ======  =====  ======  ==========
SRAM                   Stated  Tree   Routed  Insertion
=====================  ======  =====  ======  ==========
Bank 0                 0.50    0.580  0.520   1.317
Bank 1                 0.50    0.464  0.520   1.317
Bank 2                 0.50    0.500  0.441   1.396
Bank 3                 0.50    0.466  0.448   1.389
Bank 4                 0.50    0.542  0.474   1.363
Bank 5                 0.50    0.540  0.473   1.364
Bank 6                 0.50    0.544  0.469   1.368
Bank 7                 0.50    0.535  0.474   1.364
Error row 0            0.40    0.418  0.411   1.426
Error row 1            0.40    0.434  0.419   1.418
=====================  ======  =====  ======  ==========

The flops read 1.709 to 2.031 ns of insertion and 0.322 ns of skew (r34:
1.782 to 2.063 ns, 0.281 ns), within the limits of 3.0 ns and 0.40 ns.
``make insertion`` gives 1.716 to 2.032 ns over the 7,810 clock pins at
the slow corner, 1.095 to 1.301 ns at the typical and 0.743 to 0.883 ns at
the fast.

The views' clock-to-output at 20 fF (slow corner, late, rising) is
1.148 ns for head_valid and 1.532 ns for reg_ack (r34: 1.572 and 1.557 ns).
The flops still drive logic inside the block beside their port buffers,
which remains open as in release 2.1.

6. Cells
========

The routed cells by kind (``make kinds KINDS_STAGE=6_final``) are given
below against release 2.1's r34.

==================  ========  ========  ==========
Kind                r35       r34       r35 - r34
==================  ========  ========  ==========
Macros              10        10        0
Registers           7,900     7,900     0
Clock gates         680       680       0
Logic               21,279    20,938    +341
Spare cells         560       560       0
Tie cells           851       847       +4
Clock tree          1,983     2,000     -17
Repair              8,290     9,293     -1,003
Antenna diodes      3         5         -2
Total               41,556    42,233    -677
==================  ========  ========  ==========

The repair cells fell by 1,003 with the same margins and settings; the
cause was not traced. 8,290 repair and
851 tie cells still miss the target of 7,000. The cell area fell by
9,758 um2, which puts the routed utilization at 51.47% on the unchanged
outline, 0.03 points under the band of the project's check (section 7).

7. Sign-off
===========

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` rebuilt the block from
synthesis to GDS, ran the sign-off configuration and then the project's
scripts. Sign-off passed every check it applies to the level.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 55 s
   PASS  slack        42 of 42 items passed, 199 s
   PASS  gatesim      24 of 24 items passed, 491 s
   PASS  routing      6 of 6 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 586 s
   PASS  rtl          7 of 7 items passed, 603 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  lvs          11 of 11 items passed, 733 s
   PASS  drc          3 of 3 items passed, 2274 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst figures are given in the following table.

==========================  =============================================================
Figure                      r35
==========================  =============================================================
Setup, functional, slow     +0.143 ns, u_linebuf.g_bank[4].u_bank.read_data[42] to a row 0
                            staging entry (the gather's path of section 4)
Setup, typical and fast     +2.060 and +2.274 ns
Hold, fast, both modes      +0.107 ns, enc_tick into u_interp.tick
Hold, slow and typical      +0.289 and +0.192 ns
Shift mode setup            +23.50 ns at the slow corner
Slew, capacitance, fanout   0 pins over in both modes at every corner
DRC, LVS, antenna           pass, no waiver
Static drop                 0.055% on VSS (0.661 mV), 0.051% on VDD (0.617 mV), from
                            the 702 and 741 feed points
Power, workload             33.12 mW at the typical corner (goal 40.0 mW)
Bench                       line 529 cycles, FIFO peak 280, latency 12 (goals 576, 16)
Die, cells, wire            5.471 mm2; 860,710 um2 of cells; 3,978 mm of wire
==========================  =============================================================

The project's scripts then gave the following.

=============================  =============================================
Script                         Result
=============================  =============================================
checks-cts                     pass: flops 1.893 to 2.180 ns, skew 0.288 ns,
                               SRAM offsets 0.418 to 0.580 ns
checks-final                   fail on utilization alone: 51.47% at aspect
                               1.601, against 51.5% to 52.5%. Keep-out,
                               macros, 181 signal pins, 8 chains of 7,900
                               flops, layers, 851 ties (at most 8 loads,
                               144.5 um), 560 spares in 35 modules (1.88%,
                               none taken), latency 1.709 to 2.031 ns,
                               skew 0.322 ns, SRAM offsets 0.411 to 0.520
                               ns pass
check-cases                    pass: every bad case failed
views, checks-views            pass: abstract 183 of 183 pins, models of
                               the three corners
equivalence-final              pass, EQUIVALENT, routed netlist against the
                               RTL from any start state
equivalence-final-case         pass, NOT-EQUIVALENT on the changed gate
                               _37112_ (nand2 to nor2 in a lane's sum)
own-checks                     pass: scan flush of 8 chains (0 of 192 bits
                               wrong in each), reset from an unknown state
                               on the RTL, the synthesized and the routed
                               netlist (14 reads, no unknown output), 0
                               foreign cells in 30,402 and 200,530 cells
=============================  =============================================

The make target therefore ended with ``failed: checks-final``. The miss is
listed in ``signoff/pending`` as ``utilization``. The outline is release
2.0's and is kept, because resizing it would move every pin of the
abstract that the chip has taken.

The make target took 44 minutes, 38 of them in sign-off's DRC deck.
``signoff run signoff/nde.toml --release`` then ran on the same build,
with the record that the clean build had just written, and took 10
minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 99 s
   PASS  lvs          11 of 11 items passed, 554 s
   PASS  drc          3 of 3 items passed, 564 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nde: 30 passed; not applicable: frozen, rebuilt, levels, faults

runs/signoff.csv is renewed from r35.

8. Not run or not met
=====================

* The routed utilization of 51.47% misses the project's band of 51.5% to
  52.5% (section 6, ``signoff/pending``).
* The target of at most 7,000 repair and tie cells is missed: 8,290 and
  851 (section 6, ``signoff/pending``).
* The output clock-to-output of head_valid and reg_ack stays above release
  1.1's (section 5).
* The first clone of 705ee85 was stopped in its sign-off run.
* The kit's metal density rules were not run, because the block has no
  metal fill; fill is the chip's.
* The two-lane design was not laid out.
