.. ===========================================================================
.. r05_routed_hold.rst : port buffers and routed hold repair, first margin
.. ===========================================================================

==================================
r05: Routed Hold Repair at 0.05 ns
==================================

1. Run
======

r04's flow with port buffers at placement and a hold repair of each mode on
the routed database: extraction, ``repair_timing -hold`` with 0.05 ns of
margin, legalization, and the nets of new or moved cells routed again. The
functional round found 0.070 ns of hold slack and left the layout alone, the
shift round routed 46 nets again. Sign-off then ran ``--only slack,electrical``.

2. Sign-off lines
=================

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 137 s
   fail hold/func/fast_1p32V_m40C: -0.057749 ns (at least 0),
        u_raster.rast_data[11]$_DFFE_PP0P_/Q to
        u_linebuf.g_bank[4].u_bank.u_mem.u_sram/A_DIN[11];
        2 of 14587 endpoints miss, by 0.1155 ns in all
   figures: period_ns=8.695 setup_slack_ns=0.69175 hold_slack_ns=-0.057749

3. Diagnosis and fix
====================

The flow extracts at the nominal RC, and sign-off at its corners' extremes
(0.88 of the capacitance at the fast corner). Into the SRAMs' data pins,
whose hold time is large, the two readings differed by about 0.06 ns, more
than the 0.05 ns margin. Also, the shift round's new wires moved the
functional slack after the functional round had passed. The routed repair
now keeps 0.1 ns in hand and runs both modes twice.

4. Before and after
===================

The table compares r04 with r05.

=================  =========================  =========================
Figure             r04                        r05
=================  =========================  =========================
Setup WNS          +0.233 ns                  +0.692 ns
Hold WNS           -0.090 ns (scan_in[1])     -0.058 ns (SRAM A_DIN)
Port buffers       100 ports without          all buffered
=================  =========================  =========================

Not run: DRC, LVS, IR drop, power and the other sign-off groups.
