.. ===========================================================================
.. r04_first_route.rst : first clock tree, route and routed timing
.. ===========================================================================

===================================
r04: First Clock Tree and Route
===================================

1. Run
======

The placement of r03 went on through the new stages: clock tree with
clusters of eight and a skew bound of 0.15 ns, repair at the slow and fast
corners with 0.1 ns of hold margin, global route, antenna repair, plain fill
and detailed route on Metal1 to Metal5 with eight threads. Sign-off then ran
``--only slack,electrical`` on the routed DEF.

2. Figures of the flow
======================

The clock tree of clk has 6,670 sinks (the twelve SRAM clock pins among them,
each on a leaf of its own) behind 2,286 buffers, 10 to 13 levels deep.

.. code-block:: text

   [INFO CTS-0901]  Latency 1514.3 - 1870.3 ps, skew 356.0 ps, largest slew
                    at a register 113.6 ps, wire 237945 um
   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks;
                   all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 33.28 s, cpu 162.17 s, peak 1305 MB

3. Sign-off lines
=================

.. code-block:: text

   fail port_buffers: 100 ports meet logic with no buffer or pad between:
        head_data[0], head_data[1], head_data[2], head_data[3], head_data[4]
        and 95 more
   fail hold/func/slow_1p08V_125C: -0.089115 ns (at least 0), scan_in[1] to
        u_gather.g_segment[3].g_slot[2].g_row[0].word[8]$_DFF_PP0_/SCD
   fail removal/shift/fast_1p32V_m40C: -0.09018 ns (at least 0), head_rst_n to
        u_fifo_reset.stage0/RESET_B; 2 of 4441 endpoints miss
   figures: period_ns=8.695 setup_slack_ns=0.23346 hold_slack_ns=-0.09018

4. Diagnosis and fix
====================

The ports had no buffers of their own, so sign-off's electrical check
failed. ``buffer_ports`` now runs before the placed repair.

The hold miss at scan_in[1] lies on a flop behind a clock gate whose routed
clock wires came out slower than their estimate, so the 0.1 ns kept at
global route was used up. The removal misses exist only in the shift mode,
where test_mode bypasses the reset synchronizers and head_rst_n is timed as
an input against clk's registers, and the flow repaired only the functional
constraints. Hold is now repaired on extracted wires after the route, once
for each mode, with the touched nets routed again.

5. Before and after
===================

The table compares the last placement with this first route.

=================  =================  ========================
Figure             r03 (placed)       r04 (routed, sign-off)
=================  =================  ========================
Setup WNS          +0.937 ns          +0.233 ns
Hold WNS           not timed          -0.090 ns (3 endpoints)
Port buffers       not checked        100 ports without
Router markers     not routed         0
=================  =================  ========================

Not run: DRC, LVS, IR drop, power and the other sign-off groups.
