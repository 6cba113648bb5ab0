.. ===========================================================================
.. r24_trial130.rst : trial placement of release 2.0 at 130 MHz
.. ===========================================================================

==============================================
r24: Trial Placement of Release 2.0 at 130 MHz
==============================================

1. Run
======

The release 2.0 base was synthesized, floorplanned, given its scan flops and
clock gates and placed with the core clock at 7.692 ns (130 MHz), at the
slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns of setup
uncertainty. Every figure below is the flow's own, on placement estimates.
No RTL was changed for timing. The final run is r24, at commit ddc586a,
which holds the head FIFO of 320 entries and the flush wait of the RTL on
main. It was made from synthesis with these commands, eight threads each:

.. code-block:: text

   make place THREADS=8
   make kinds KINDS_STAGE=3_place
   make path-groups
   make cts THREADS=8
   make checks-cts
   make path-groups GROUPS_STAGE=4_cts
   make grt THREADS=8

``make path-groups`` is new. It takes one path for each endpoint, its
worst, sorts it into the groups of ``flow/nde/groups.tcl`` by the first
rule that matches, and writes each group's worst slack, failing endpoints,
and the worst path's cells, buffers and wire share, together with each
SRAM's read and write windows (``reports/3_place_groups.rpt``, and the
worst paths in ``reports/3_place_group_paths.rpt``). The placement is timed
with ideal clocks, the clock-tree stage with its propagated clocks. Port
paths count from the pin.

The trial went through five runs, which the following table names.

======  ========  =================================================================
Run     Commit    Change
======  ========  =================================================================
r24a    c7b5329   constraints at 7.692 ns, RTL of main at 5e81102 (256-entry FIFO),
                  release 1.3's outline
r24b    fd53066   a second setup repair on the legal placement (section 5)
r24c    5b65d68   main merged, head FIFO of 320 entries, release 1.3's outline
r24d    f478965   outline sized again (section 3), shared ties mended after
                  legalizing
r24     ddc586a   main merged again (ports wait for the FIFO's flush)
======  ========  =================================================================

For comparison, two builds were made in scratch exports outside the
repository with the same tools: main at 5e81102 with its constraints at
8.695 ns (115 MHz), and release 1.2's base (commit 066f6fd) rebuilt to the
clock tree for its placed cell count.

2. Cells
========

The placed cells of r24 by kind (``make kinds KINDS_STAGE=3_place``) are
compared with run r22 in the following table. The r22 figures at placement
come from its commit rebuilt as stated above. Its routed figures are those
of specification 7.6.

==================  ============  ============  ============  ==========
Kind                r22 routed    r22 placed    r24 placed    r24 - r22
                                                              placed
==================  ============  ============  ============  ==========
Macros              10            10            10            0
Registers           7,357         7,357         7,900         +543
Clock gates         615           615           680           +65
Logic               20,186        20,164        21,154        +990
Spare cells         560           560           560           0
Tie cells           766           766           853           +87
Clock tree          2,069         0             0
Repair              9,763         7,725         8,725         +1,000
Antenna diodes      12            0             0
Total               41,338        37,197        39,882        +2,685
Cell area (um2)     830,677       759,952       819,330       +59,378
==================  ============  ============  ============  ==========

The FIFO's 64 new entries of 8 flops with a clock gate each account for 512
registers and 64 gates. The other 31 registers are the wider pointers,
levels and synchronizers, the drain's three flops and the flush wait. The
new entries have no reset, so their 512 reset pins take 64 more tie cells
at eight a cell. The repair cells grew by 1,000 at the shorter period.

3. Outline
==========

The outline is sized from a cell area that includes the tree and the
routed repair. No r24 run reached a route, so that area is estimated from
the clock-tree stage. r24c (the 320-entry FIFO on release 1.3's outline)
had 871,322 um2 of cells after its tree, and release 1.2's base grew by
16,023 um2 from its tree (814,654 um2) to its routed layout (830,677 um2).
The outline is therefore sized for 887,300 um2. The r24 tree holds
873,836 um2, 0.3% above r24c's. The outlines are given in the following
table.

==========================  ===================  ===================
Figure                      Release 1.3          r24
==========================  ===================  ===================
Cell area sized for         813,600 um2          887,300 um2
Die                         2,914.08 x 1,821.96  2,959.68 x 1,848.42
                            um (5.309 mm2)       um (5.471 mm2)
Aspect                      1.599                1.601
Keep-out                    708.00 x 1,122.66    719.52 x 1,141.56
                            um, 14.97%           um, 15.01%
Spine                       619.52 um            653.60 um
Placed utilization          51.98% (r24c)        50.57%
==========================  ===================  ===================

The die stays below the ceiling of 5.64 mm2. The west bank column and the
rows of the array keep their places, the east column moves 34 um east with
the keep-out, and the outline grows to the north and east. The pins stay
on the same edges and in the same regions, in the same order of groups
along each edge. Within a group the place of each bit is chosen by
the pin placer, and it differed between r22 and r24b on the same outline
as well. The drop check's feed points were made again for the new outline
(``make feeds``, ``signoff/nde.feeds.toml``).

4. Path groups
==============

The following table gives each group of r24 at placement, and its worst
slack after the tree and in the first run r24a. Cells are those after the
launch, with the buffers and inverters among them in parentheses. Wire is
the wire delay over the path delay. Wire-led is the share of the path delay
in stages whose net has more wire capacitance than pin capacitance, which
shows where a weak cell drives a long wire.

=============================  ======  =====  =======  ========  =====  =========  =======  =======
Group                          Ends    Fail   WNS ns   Cells     Wire   Wire-led   Tree     r24a
                                                                                   WNS ns   WNS ns
=============================  ======  =====  =======  ========  =====  =========  =======  =======
SRAM read, 512x64 banks        512     1      -0.156   4 (4)     2%     6%         -0.182   -0.086
SRAM read, 512x32 error row    64      0      +0.199   0         0%     0%         +0.211   +0.199
SRAM inputs                    716     0      +1.806   9 (6)     11%    74%        +1.794   +1.581
enc_tick                       1       0      +1.792   1 (1)     6%     100%       +1.543   +2.007
Raster handshake and port      395     0      +0.780   28 (5)    1%     32%        +0.606   +0.527
Lanes and diffusion loop       1,978   0      +0.404   37 (5)    0%     16%        +0.310   -0.889
Gather and compensation        5,531   0      +0.344   27 (10)   6%     49%        +0.043   -0.432
Interpolator                   1,165   0      +0.239   35 (0)    0%     20%        +0.230   +0.100
Clock-gate enables             680     0      +0.910   33 (3)    1%     9%         +0.238   +0.574
Register port and head FIFO    6,035   0      +0.931   3 (3)     36%    89%        +0.478   +0.590
Reset recovery                 5,297   0      +1.020   29 (28)   5%     55%        +0.311   -0.034
Error row control, crossings   185     0      +1.018   3 (3)     26%    78%        +0.875   +0.917
=============================  ======  =====  =======  ========  =====  =========  =======  =======

Removal on the asynchronous resets has +0.893 ns at placement and
+0.724 ns after the tree, on the slow corner alone. In r24a the lanes had
12 failing endpoints, the gather 136, the reset recovery 6 and the banks 1.

The groups on the strobe-to-first-word path, with the steps of
specification 3.5 that their endpoints close, are these:

* Interpolator: delay snapshot and line selection.
* Gather and compensation: request, the four segments' reads of one line,
  and compensation at the read return into the staging.
* SRAM inputs: bank access.
* SRAM read of the banks: read register.
* SRAM read of the error row: the down error, which joins the path at the
  staging select.
* Lanes and diffusion loop: staging select and down error, error
  precompute, the loop and packing into the head-word register.
* Head FIFO: the FIFO write.
* Clock-gate enables: the gates of the read registers, the staging
  entries, the carry store and the FIFO entries.

enc_tick, the raster port, the register port, reset recovery and the error
row's control lie off that path.

5. Causes and fixes
===================

**Legalizing after the repair.** In r24a the placed repair ended at
-0.105 ns with one failing endpoint. The detailed placement that followed
moved 2,253 cells more than 50 um, up to 655 um: repair buffers of the
gather region, which the repair had put in the spine, were pulled into the
region, and cells beside the spine's mouth were pushed down into the spine.
The lanes and the gather then read -0.889 and -0.432 ns. The worst lane
path below crosses from the staging select to the lanes on two size-1
gates that drive 96 and 60 fF.

.. code-block:: text

   Startpoint: u_gather.entry_index[1]$_DFFE_PP1P_
   Endpoint: u_gather.g_lane[0].u_lane.level_sum_1[10]$_DFF_PP0_
   Fanout      Cap     Slew    Delay     Time   Description
        1    0.096    1.263    1.248    3.897 ^ _34600_/Y (sg13g2_a22oi_1)
        1    0.060    1.242    1.507    5.404 v _34604_/Y (sg13g2_nand4_1)
                                        7.940   data arrival time
                                       -0.889   slack (VIOLATED)

A second setup repair on the legal placement (commit fd53066) took
r24b to -0.075 ns with one failing endpoint. After the tree, whose repair
mends the same paths, r24a read -0.079 ns and r24b -0.093 ns, so the
second repair changes the placed figures and not the later ones. A scratch
build of r24d without it read -1.929 ns at placement. With it, the last
legalizing of r24d carried one FIFO entry's register 155 um from the others
on its shared tie, and the ties check failed at 168.7 um against 150 um.
Shared tie nets that spread over 150 um are now shared again after the last
legalizing (commit 13dd8d3).

**SRAM read registers pulled to the spine.** The banks' clock-to-output
with the late derate is 6.76 to 6.89 ns, and the read register's setup
0.32 to 0.38 ns, against 7.432 ns. A register at the pins keeps 0.13 to
0.34 ns at placement. The one failing endpoint of r24b, r24d and r24 is a
read register that the placer drew toward its loads in the gather: bank 1's
``read_data[19]`` of r24 stands at (1,045, 733) um in the spine, some
1,200 um from its pin, and the bank's capacitance limit on A_DOUT (0.064 pF)
makes the repair drive that wire with four inv_8. Logic depth plays no
part in it.

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.024    0.121    6.799    6.799 ^ u_linebuf.g_bank[1].u_bank.u_mem.u_sram/A_DOUT[19]
        1    0.082    0.071    0.082    6.881 v rebuffer13374/Y (sg13g2_inv_8)
        1    0.077    0.080    0.121    7.001 ^ rebuffer13376/Y (sg13g2_inv_8)
        1    0.084    0.074    0.114    7.115 v rebuffer13377/Y (sg13g2_inv_8)
        1    0.055    0.065    0.116    7.231 ^ rebuffer13375/Y (sg13g2_inv_8)
                                        7.249   data arrival time
                                       -0.156   slack (VIOLATED)

**Thin groups after the tree.** The gather keeps +0.043 ns: a bank's read
register drives its bus to the staging through two inv_2 that carry 203
and 183 fF, then 30 more cells of selection and compensation, so wire and
depth both count. Reset recovery keeps +0.311 ns over a chain of 45
buffers from the core reset's synchronizer, mostly slew buffers that the
repair strung along the fanout tree's long wires. The lanes' worst path
(+0.310 ns) is the staging select and down-error sum, 27 cells with 38% of
its delay in wire-led stages. The interpolator's worst path (+0.230 ns) is
the 36-bit subtraction of the period accumulator, 35 cells and no buffers,
which is logic depth and lies off the latency path. The worst clock-gate
enable (+0.238 ns) is an interpolator gate's, from its line sequencing.

6. SRAM windows
===============

The following table gives each macro's read and write slack at placement
and after the tree. The write slack is the worst of its address, control
and data pins, with the pin kind that sets it. An early macro clock of d
adds d to the read slack and takes d from the write slack, so the offset
must lie between the read shortfall and the write slack.

======================  ========  ========  ==============  ========  ===========
Macro                   Read,     Read,     Write, tree     Offset    Offset
                        placed    tree      (kind)          needed    allowed
======================  ========  ========  ==============  ========  ===========
Bank 0                  +0.130    +0.116    +1.794 control  0         1.794
Bank 1                  -0.156    -0.182    +2.243 control  0.182     2.243
Bank 2                  +0.163    +0.087    +1.992 control  0         1.992
Bank 3                  +0.230    +0.131    +2.216 control  0         2.216
Bank 4                  +0.329    +0.379    +2.224 control  0         2.224
Bank 5                  +0.342    +0.404    +2.108 control  0         2.108
Bank 6                  +0.281    +0.224    +2.910 data     0         2.910
Bank 7                  +0.330    +0.286    +2.879 data     0         2.879
Error row 0             +0.200    +0.314    +2.427 data     0         2.427
Error row 1             +0.199    +0.211    +2.603 data     0         2.603
======================  ========  ========  ==============  ========  ===========

After the tree the macros' clocks arrive at 1.895 to 2.063 ns (late) and
the read registers' at 1.833 to 1.903 ns (early). The project's latency
check read 2.313 to 2.557 ns to the flops, 2.211 to 2.353 ns to the SRAMs
and 0.244 ns of skew. With the placed wires only bank 1 needs an offset,
0.182 ns. The plan's first figures, 0.5 ns for the banks and 0.4 ns for the
error row, lie inside every window: the read slack after the tree would be
+0.318 ns or more and the write slack +1.294 ns or more (bank 0's control
pins). Hold at the read registers loses the offset and was not timed here.

7. Before and after
===================

The runs compare as the following table gives. Tree figures are those of
the clock-tree stage. Hold is the fast corner's. Edges are gcell edges over
capacity at the global route after the tree, against the flow's gate of
100.

================  =========  ========  ========  =======  ======  =====  ======  =========
Run               Period     Placed    Failing   Tree     Hold    Edges  Placed  Placed
                  ns         WNS ns    ends      WNS ns   ns             util.   cells
================  =========  ========  ========  =======  ======  =====  ======  =========
main at 5e81102   8.695      +0.239    0         +0.573   +0.075  217    50.78%  37,115
r24a              7.692      -0.889    155       -0.079   +0.075  441    50.90%  37,626
r24b              7.692      -0.075    1         -0.093   +0.076  451    50.96%  37,802
r24c              7.692      +0.025    0         +0.057   +0.077  316    51.98%  39,383
r24d              7.692      -0.208    1         -0.261   +0.072  124    50.64%  40,106
r24               7.692      -0.156    1         -0.182   +0.075  416    50.57%  39,882
================  =========  ========  ========  =======  ======  =====  ======  =========

The global route fails its gate in every run, the 115 MHz build included,
and the count moves from 124 to 416 edges between two close placements on
one outline. In r24 the edges over capacity lie along the spine's east edge
from channel B to the spine's north mouth (y of 700 to 1,200 um), where the
bank read data and addresses cross, and at the east ends of the bank rows
beside the keep-out.

8. Checks
=========

On r24 the placed checks passed (utilization 50.57%, keep-out 15.01%,
macros, 181 signal pins, 8 chains with 7,900 flops, layers, ties with the
longest net 105.8 um), as did the bad cases, sign-off's early run of both
configurations, the scan flush, the reset check at 7.692 ns and the foreign
cell check. ``make bench`` passed 17 of 17 items at 7.692 ns and printed
the following figures.

.. code-block:: text

   FIGURE line_cycles 529
   FIGURE latency_cycles 12
   FIGURE fifo_peak 280

The proof of the placed netlist (``make equivalence``) ended without an
answer, so ``make ci-flow`` fails. The same proof on main at a122bd1,
built with main's own flow and constraints, ends the same way, while r24b
with the 256-entry FIFO was proved, so the cause comes with the RTL of the
320-entry FIFO and not with this trial's flow or constraints. Its
report names the eight bits of ``head_data`` and the 2,560 entry registers
that have no reset. ``tools/logs/r24_trial.txt`` holds the lines. No
timing gate of the project fails at placement.

9. Not run
==========

Routing, hold repair on routed wires and every sign-off check beyond the
early run were not run, since the global route stopped at its gate. Hold
and removal were not timed at the fast corner beyond the tree stage's own
summary, and no hold was timed with an early macro clock. The shift mode
was checked for its constraints only. Mutants, coverage and the gate-level
simulations were not run. Every figure rests on the SRAMs' slow Liberty
views and on placement estimates of the wires.

10. The head after the FIFO's read fix (run r25)
===============================================

The 320-entry FIFO left 192 codes of its 9-bit read address outside the
storage, so the read was unknown there and the placed proof could not
pair head_data (section 8). Commit 0d03854 reads zero at those addresses
from a storage view padded to 512 entries, with no register added. Run r25
repeated r24's commands from synthesis at commit e6ff475, which holds that
change and the testbench of the step, and then ran ``make equivalence``.
Its figures against r24 are given in the following table.

==============================  ===============  ===============
Figure                          r24 (ddc586a)    r25 (e6ff475)
==============================  ===============  ===============
Placed WNS, failing ends        -0.156 ns, 1     +0.106 ns, 0
Worst group, placed             bank read        bank read
Tree WNS (slow), hold (fast)    -0.182, +0.075   +0.117, +0.076
Gather after the tree           +0.043 ns        +0.492 ns
Latency check after the tree    2.313 to 2.557   2.047 to 2.359 ns,
                                ns, skew 0.244   skew 0.311
Global route edges (gate 100)   416              177
Placed cells                    39,882           39,245
Repair, ties (placed)           8,725, 853       7,952, 860
Placed utilization              50.57%           50.44%
Placed proof                    no answer        EQUIVALENT
==============================  ===============  ===============

The bank read register that r24 drew into the spine stays beside its macro
in r25, where bank 1 keeps +0.106 ns, so that endpoint depends on where the
placer draws the read registers and not on the RTL. The read windows of
r25 after the tree are +0.117 to +0.248 ns (``reports/4_cts_groups.rpt``),
still thin for routed wires, so the early macro clocks of section 6 stay
the closure's first step. The global route misses its gate again. ``make
ci-flow`` passed at 0d03854 with the proof in 10 s. The picture of r25's
placement is ``r25_place.png`` (``make picture PICTURE_RESOLUTION=1.5``,
scaled to 800 pixels).

.. image:: r24_place.png
