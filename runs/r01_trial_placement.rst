.. ===========================================================================
.. r01_trial_placement.rst : first synthesis, LANES and trial placement
.. ===========================================================================

========================================
r01: First Synthesis and Trial Placement
========================================

1. Run
======

The whole RTL at commit 3207d50 was synthesized for IHP SG13G2 at the slow
corner and placed on the designed floorplan by the flow at commit 4665f3c
(``make ci-flow``, eight threads). Clocks are ideal at this stage. The run
took about five minutes.

2. Cell count and LANES
=======================

The first synthesis gave the figures in the following table.

=================================  ===============  =================
Figure                             IHP, LANES = 4   sky130, LANES = 4
=================================  ===============  =================
Synthesized cells                  28,301           21,373
Registers                          6,788            6,788
Area, macros included (um2)        2,043,340        5,391,006
Clock gates                        321              321
=================================  ===============  =================

Placement added scan flops, the repair buffers and 2,170 tie cells on the
SRAMs' BIST and mask pins, which gives 35,658 placed instances. That is
above the planned 31,000. LANES = 2 would remove about 2,450 cells of the
gather and lanes, but a line then takes about 1,040 cycles (measured in the
datapath's own harness), far over the specification's bound of 576 cycles a
line. LANES therefore stays at 4. The function is not cut and nothing is
added to reach a size.

3. Placement
============

The outline is 2,835.84 by 1,772.82 um (aspect 1.600) with a keep-out of
883.20 by 854.28 um (15.01%) in the southeast corner. Utilization as the
specification counts it is 52.10%. Eight scan chains were stitched by
location: six on clk with 1,109 to 1,110 flops, 48 flops on head_clk and 82 on
reg_clk.

The placed timing excerpt below is the worst path group, a recovery check on
the core reset's buffer chain.

.. code-block:: text

   Startpoint: u_core_reset.stage1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_linebuf.g_bank[3].u_bank.read_data[44]$_DFF_PP0_
             (recovery check against rising-edge clock clk)
       7.87 ^ u_linebuf.g_bank[3].u_bank.read_data[44]$_DFF_PP0_/RESET_B
       0.24   slack (MET)
   worst slack max 0.631
   tns max 0.000

The worst setup path is a 36-bit subtraction in the interpolator
(``u_interp.remaining``). The SRAM read paths keep 1.10 to 1.25 ns.

4. Congestion
=============

The global-route estimate after placement reports the following.

.. code-block:: text

   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can
   fill, up to 235% near (734.4, 705.6) um. With 26649 tracks over 115% and
   7352 gcell edges short of free tracks ...

The peak lies where the spine meets the back-to-back bank rows, and the worst
cluster lies at the east end of the upper bank row by the keep-out's
northwest corner. The nets there are bank read data, the head FIFO's entries
and the interpolator's multiplier products. The SRAMs block Metal1 to Metal4,
so every vertical route between the bank array and the lane band must pass
through the spine or the gaps beside the array. A channel of 210 um instead of
160 um lowered the peak to 201% but raised the congested area to 9%, and
routability-driven placement made it worse. Both were reverted.

5. Result
=========

The table compares the run with the issue's target.

=====================  ============  ==============
Item                   Target        r01
=====================  ============  ==============
Placed WNS             >= -0.43 ns   +0.631 ns
Utilization            52%           52.10%
Overflow               none          8% of the die
=====================  ============  ==============

Timing at placement is met. The congestion is the plan's known risk and is
the first item of the next run. Not run: clock tree, routing, hold.

.. image:: r01_place.png
