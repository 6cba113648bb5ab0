.. ===========================================================================
.. r13_routed_gather.rst : first routed layouts of the redesigned gather
.. ===========================================================================

=============================================
r13: First Routed Layouts of the New Gather
=============================================

1. Runs
=======

Two layouts of the redesigned gather were taken through ``make final`` with
the flow of run r11's placement H1 (keep-out 0.63 to 1, the spine mouth at
30% density, the tree of run r12). Run r13 built the RTL of commit 9b580d2,
whose flag span is chosen a cycle ahead of the read return (the fix for run
r11's ring paths). Run r14 built the RTL of commit 1cc42df with the changes
below. Both detailed routes converged to no violation (r14: 26,901, 148 and
0 violations in three passes, 80 s).

2. Cause
========

Run r13 missed setup at the slow corner by 0.248 ns on the extracted wires,
every failing path from a row's bank select through a compensation unit into
the staging:

.. code-block:: text

   0.37    2.19 v u_gather.row_select[0][2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.23    2.42 v fanout20280/X (sg13g2_buf_2)
   0.18    2.61 ^ rebuffer14850/Y (sg13g2_inv_4)
   0.26    2.87 v rebuffer14846/Y (sg13g2_inv_1)
   0.31    3.18 v rebuffer2759/X (sg13g2_buf_1)
   0.40    3.58 ^ _27774_/Y (sg13g2_a22oi_1)
   ...
   0.84    9.68 ^ _44240_/Y (sg13g2_nor2_2)
   0.41   10.09 ^ rebuffer18961/X (sg13g2_buf_8)
          -0.25   slack (VIOLATED)

A select line drove the 64 bits of its word through a buffer tree of
1.0 ns. The global route had read these paths 0.3 ns earlier than the
extracted wires did, so its repair, which stopped at zero slack, left them
short. The functional ECO round also found two slew and capacitance misses
on long nets that the global route's estimate had passed (run r11's
sign-off found six).

3. Fix
======

* RTL (commit 1cc42df): each row's bank select is kept once for each byte,
  224 more scan flops.
* Repair behind the tree and at global route pads setup by 0.3 ns.
* The functional ECO round repairs slew, capacitance and fanout, and setup,
  on the extracted wires, before hold.
* The outline is sized for 0.843 mm2 of routed cells, from r13's 52.43%.

4. Figures
==========

The table compares the two runs. Slacks are the flow's own, on its
extraction, with the SPEF read at both corners.

==================================  ===============  ===============
Figure                              r13 (9b580d2)    r14 (1cc42df)
==================================  ===============  ===============
Outline (um)                        2,911.68 x       2,932.32 x
                                    1,818.18         1,833.30
Global route, edges over capacity   355              465
Setup after the tree, slow          +0.278 ns        +0.915 ns
Setup at global route, slow         +0.060 ns        +0.417 ns
Setup, routed, slow                 -0.248 ns        +0.222 ns
Hold, routed, fast                  +0.123 ns        +0.129 ns
Utilization (project's check)       52.43%           51.55%
Insertion delay to flops            1.704 to         1.569 to
                                    2.130 ns         1.901 ns
Skew over the flops                 0.426 ns (over   0.332 ns
                                    the 0.40 ns of
                                    section 7.5)
Placed cells, fill aside            not kept         43,555
==================================  ===============  ===============

The outline of r14 overshot: its cells came to 51.55%, within the check's
half point but 0.45 below 52.0, because the 0.3 ns margin and the wider
repair took less area than the estimate allowed. It was kept, since a new
outline means a new placement that has not been routed.

5. Sign-off of r14's RTL (runs r15 and r16)
===========================================

Run r15 was ``make signoff`` from a clean checkout of commit 208a183, which
rebuilt r14's layout exactly (the same ECO and final figures). Sign-off
passed every check but one that had finished when it was read: setup at the
slow corner missed by 0.138 ns on 22 endpoints, 1.19 ns in all.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 155 s
         fail setup/func/slow_1p08V_125C: -0.13761 ns (at least 0),
         u_gather.flag_span[10]$_DFFE_PP0P_/Q to
         u_gather.g_row[0].g_segment[2].g_slot[2].entry_a[8]$_DFF_PP0_/D;
         22 of 15629 endpoints miss, by 1.19 ns in all

The path ran from the flag span through the share decode (an and2_2 with
fanout 6 into a nand2_1 with 0.09 pF, 0.97 ns) and the adders into the
staging. The flow's own extraction read it 0.36 ns earlier than sign-off
did, so neither the repair at global route nor the ECO round saw it. Two
causes were found and fixed:

* The platform's estimate script lowers the vias' resistance tenfold (2 ohm
  against the technology LEF's 20), and the flow's extraction ran after it.
  Extraction now restores the LEF's cut resistances first. This closed
  0.04 ns of the gap.
* The share decode sat on the path. Each entry's shares are now decoded from
  the flag span a cycle ahead and registered (72 flops in place of the
  span's 16), commit 22d8250. The functional ECO round also repairs setup
  to a margin of 0.4 ns.

Run r16 built commit f63461f in the working build and ran sign-off's slack
and electrical checks on it.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 107 s
   PASS  slack        42 of 42 items passed, 107 s
   figures: period_ns=8.695 setup_slack_ns=0.082412 hold_slack_ns=0.13078

=================================  =================  =================
Figure                             r15 (1cc42df)      r16 (22d8250)
=================================  =================  =================
Setup, flow's extraction, slow     +0.222 ns          +0.324 ns
Setup, sign-off, worst             -0.138 ns          +0.082 ns
Hold, sign-off, worst              not read           +0.131 ns
Global route, edges over capacity  465                492
Utilization (project's check)      51.55%             51.78%
Skew over the flops                0.332 ns           0.351 ns
=================================  =================  =================
