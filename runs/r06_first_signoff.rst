.. ===========================================================================
.. r06_first_signoff.rst : first complete layout through every check
.. ===========================================================================

================================
r06: First Complete Sign-off Run
================================

1. Run
======

The flow of commit 7af41f1, with the routed hold repair at 0.1 ns and both
modes repaired twice, built the block to GDS. ``signoff run
signoff/nde.toml`` then ran every check on it, in 68 minutes.

2. Result
=========

Twenty-seven checks passed, among them slack in both modes at all three
corners, electrical limits, clocks, routing, antennas, the grid, static IR
drop, power, LVS, equivalence and the testbench goals. Three failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 2 unread inputs not listed under
                      [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
   FAIL  drc          fail rule/NW.b1: 520 of '5.1.NW.b1 : Min. PWell width
                      between NWell regions (different net) is 1.8 um' at
                      (1939.70, 551.16) in nde_top, ...
   ERROR record       runs/signoff.csv has no row for nde: run once with
                      --record, and commit it

The sign-off figures of the run are given in the following table.

==========================  ======================================
Figure                      r06
==========================  ======================================
Setup slack                 +0.691 ns (func, slow)
Hold slack                  +0.087 ns (shift, fast)
Mean clk arrival, slow      1.612 ns
Port register skew, clk     0.314 ns (limit 0.5 ns)
Static IR drop              0.126% VDD, 0.171% VSS (limit 3%)
Power, workload run         33.24 mW at the typical corner
Router markers              0
DRC markers                 520, all NW.b1
LVS                         clean (SRAMs as the kit's black boxes)
Placed cells                39,574 (fill aside)
==========================  ======================================

3. Diagnosis and fix
====================

Every NW.b1 marker lies at the seam of the back-to-back bank rows, 1.44 um
high between y = 550.44 and 551.88 um. The SRAMs' n-wells reach their edges,
and the rows were snapped to the next row line above the lower macro, which
left less than the 1.8 um of p-well that the rule asks between n-wells of
different nets. The upper rows now start one row line higher, 5.22 um above
the lower ones.

reg_addr[1:0] are the byte-address bits of 32-bit registers and are ignored
by design, as the interface specification states. They are listed under
``[[allow]]``. The record of figures is written by a run with ``--record``,
which r08 made.

4. Power grid
=============

The core grid has Metal1 rails and TopMetal1 stripes, and Metal5 only in the
SRAMs' own grids, where it crosses their Metal4 supply pins. Before routing,
the layout tool's drop analysis of the placed block, fed at the chip's strap
crossings at a 100 um pitch and at an activity of 0.2, gave 0.31% on VDD and
0.40% on VSS. Core Metal5 stripes were therefore not added: they would take
tracks from the only layer that crosses the banks and cut the via stacks from
the rails of the other net. Sign-off's drop, at the workload's activity and
with feed points only at the crossings (666 for VDD, 648 for VSS), confirms
the choice at 0.126% and 0.171%. The worst points are leaf clock buffers
above the spine, where the tree's power gathers.

.. image:: r06_final.png
