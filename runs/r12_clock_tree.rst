.. ===========================================================================
.. r12_clock_tree.rst : core clock tree designed from its causes
.. ===========================================================================

=================================
r12: Core Clock Tree from Causes
=================================

1. Cause
========

On the current RTL (commit 25fdadb) the tree of r08's settings, sg13g2_buf_16
at the root and in the tree, clusters of eight and a skew bound of 0.15 ns,
put 1,803 buffers on clk, 14 to 17 deep. The latency check read the latest
flop at 3.759 ns, over the limit of 3.0 ns, and 1.098 ns of skew. The causes
were read from the tree's database at the clock-tree stage.

* Gather region. A placement region admits no cell outside its group, so
  not one clock buffer stood in the gather region, which holds 3,671 of the
  9,081 clk sinks. Their leaf buffers stood around it, some in channel B
  across bank row 3, up to 240 um from the registers that they drove. The
  tree's first branch fell into the spine among the banks at (1,219,
  820) um, 650 um south of the first buffer below the pin, and the branches
  to the gather came back north. Eight buf_16 stages and 1.37 ns passed
  before the first leaf-level branch.
* Clock gates. The RTL has 321 gates (sg13g2_slgcp_1), none behind another,
  and 6,380 of the sinks (70%) sit behind them. The gather's 48 staging
  gates clock 64 registers each, spread over up to 1,394 by 204 um, and
  stood by their enable logic, on average 1.2 mm and at most 1.5 mm from
  their farthest register. Their branches ran four deep under the gate,
  with up to 0.64 ns in the gate itself.
* Cells. The tree used 629 buf_16, 267 buf_8, 633 buf_4, 297 buf_2 and 7
  buf_1. The upper 13 levels were buf_16 alone, the first ten with 1 to 20
  buffers a level, and chains of single-load buf_16 stood at one spot to
  pad the fast branches.
* Leaves. Leaf nets spanned 82 um at the median and up to 737 um.

The following table gives the arrivals by kind of sink, from the layout
tool's estimate with the late derate.

==================  =====  =================  ==========================
Sinks               Pins   Arrival (ns)       Cells from the pin
==================  =====  =================  ==========================
Ungated flops       2,689  2.283 to 2.770     14 to 17
Gated flops         6,380  2.324 to 3.481     14 to 16, gate included
SRAM clock pins     12     2.198 to 2.388     14 to 16
Clock gate pins     321    1.533 to 2.037
==================  =====  =================  ==========================

The insertion delay moved because the builder pads every branch to its
slowest one, and the slowest was a single staging gate. The same settings on
the global placement of the same run, before repair, with the registers
where they stay, gave 1.89 to 2.05 ns, 0.16 ns of skew and 14 levels. After
repair one staging gate at the region's south edge got its first buffer
200 um away in channel B, across bank 7. The gate took 0.60 ns to drive
that wire, and the tree came out 17 levels deep with its latest flop
1.25 ns later.

2. Fix
======

Three iterations were run through ``make cts``, each keeping the last. The
latency check (``make checks-cts``) measured each on the stage's DEF with
estimated wires.

======================================================  =================  =========  =======
Change                                                  Flops (ns)         Skew (ns)  Buffers
======================================================  =================  =========  =======
None (commit 25fdadb)                                   2.662 to 3.759     1.098      1,803
1. Gates to the middle of their registers, leaves of    2.369 to 2.998     0.629      2,004
   at most 100 um, buf_4, buf_8 and buf_16
2. Region removed before the tree                       2.003 to 2.397     0.394      2,003
3. Trunk of a root buffer and two taps                  2.120 to 2.368     0.248      2,005
======================================================  =================  =========  =======

The second iteration took the tree's first branch to the spine's north end
by itself. It still flipped with the placement, as the following section
shows, so the third fixes it. Four trials of the tree alone were not kept:
one tap at the spine's north end with the region still in place (the
latest flop 0.3 ns later), buf_8 and buf_16 alone (skew 0.416 ns by the
check), the second iteration without the 100 um bound (360 buffers fewer,
two levels deeper and 0.23 ns later) and without moving the gates (0.05 ns
later, so the move now gains little).

3. Figures
==========

The table compares the tree of commit 25fdadb with that of commit 4cb1bc1.
Delays and skew are the latency check's, slacks and area the stage summary's.

==================================  ===================  ===================
Figure                              25fdadb              4cb1bc1
==================================  ===================  ===================
Clock buffers on clk                1,803                2,005
Cells from the pin to a sink        14 to 17             11
Insertion delay to flops            2.662 to 3.759 ns    2.120 to 2.368 ns
Insertion delay to SRAMs            2.562 to 2.951 ns    2.058 to 2.235 ns
Skew over the flops                 1.098 ns             0.248 ns
Setup slack, slow                   -0.179 ns            +0.799 ns
Setup TNS, slow                     -4.083 ns            0.000 ns
Hold slack, slow and fast           +0.213, +0.100 ns    +0.233, +0.102 ns
Clock wire, estimated               347 mm               256 mm
Design area                         2,485,065 um2        2,469,452 um2
Global route, edges over capacity   4,354                2,844
==================================  ===================  ===================

.. code-block:: text

   slow  setup WNS   0.799 TNS     0.000   hold WNS   0.233 TNS     0.000
   fast  setup WNS   2.565 TNS     0.000   hold WNS   0.102 TNS     0.000
   CHECK latency PASS clk flops 9069 pins 2.120 to 2.368 ns, skew 0.248 ns,
         SRAMs 12 pins 2.058 to 2.235 ns

Each tree was also built on the two close placements of section 1, the
global placement and the repaired one. The table gives the builder's own
latest arrival, before repair, and its levels.

===================  ====================  ====================
Tree                 Global placement      Repaired placement
===================  ====================  ====================
Commit 25fdadb       2.05 ns, 14 levels    3.30 ns, 17 levels
Second iteration     2.15 ns, 13 levels    1.88 ns, 11 levels
Commit 4cb1bc1       1.84 ns, 11 levels    1.89 ns, 11 levels
===================  ====================  ====================

The check read 0.314 ns of skew on the global placement's tree of commit
4cb1bc1, within the limit of 0.40 ns.

4. Not checked
==============

The RTL does not route (r10), so the tree has no extracted figures. Its
skew on the same database was 0.10 ns by the layout tool's estimate,
0.25 ns by the check and 0.28 ns by the layout tool with the extraction
rules loaded, so the
0.1 ns left between 0.40 ns and sign-off's 0.5 ns at the port registers is
not yet confirmed. A global route in the check's own tool did not finish in
25 minutes. The shift mode, the fast corner's latency and the head_clk and
reg_clk trees were not measured here. The builder still puts a root buffer
of its own beside the trunk's root and another beside the north tap, two
stages that the trunk does not need. The head FIFO's 256 entry gates each
take a buffer of their own, 269 in all, because a gate cannot drive its
eight flops at the tree's slew.
