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
