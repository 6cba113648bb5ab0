.. ===========================================================================
.. r17_cell_account.rst : cells without logic and power of release 1.0
.. ===========================================================================

=================================================
r17: Account of the Cells Without Logic and Power
=================================================

1. Run
======

Release 1.0 (run r17) places 44,384 cells, ten macros included. Of these,
9,906 are repair cells, 2,170 are tie cells, 1,661 are clock tree buffers and
3 are antenna diodes, and the workload run at the typical corner draws
38.06 mW. This record sorts those cells and that power into numbered lines,
so that a later change of the flow or the RTL can name the lines that it
removes.

The account was made by ``make account`` on the clean build of r17, with
``build/r17`` a link to that build:

.. code-block:: text

   make account FLOW_DIR=build/r17/flow/nde \
       ACCOUNT_POWER=build/r17/signoff/nde/power/instances.tsv \
       ACCOUNT_REPORT=runs/r17_cell_account.rpt

It reads the DEF of every stage (2_floorplan, 3_global, 3_place, 4_cts,
5_grt, 5_route, 6_final) in OpenROAD, and sign-off's power of every cell.
It took 31 s. The report, ``r17_cell_account.rpt``, is generated and holds
every table below in full. A cell is counted in the stage whose DEF first
holds its name, and no name of a repair cell was freed and given again.

The ECO rounds keep their layouts only as databases (``5_eco_*.odb``), which
OpenROAD cannot read, so cells first seen in 6_final are those of the four
ECO rounds together. Their logs give 280, 31 and 16 hold buffers and one
slew buffer (the last round changed nothing), which is exactly what 6_final
adds.

The account fails on a stage DEF that is missing or cannot be read, on a
cell of no kind in the final DEF, and on a power file that does not match
the layout cell for cell. The case ``tests/cases/account_unknown_cell.def``
holds a buffer named ``spare12``, which fits no kind:

.. code-block:: text

   $ make account ACCOUNT_DEFS=tests/cases/account_unknown_cell.def \
         ACCOUNT_REPORT=build/cases/account_unknown_cell.rpt
   FAIL: 1 cells of no kind in account_unknown_cell, e.g. {spare12 (sg13g2_buf_1)}
   make: *** [flow.mk:342: account] Error 1

With ``FLOW_DIR=build/none`` it stopped at ``FAIL: no DEF
build/none/2_floorplan.def``, and with a truncated DEF as a stage at ``FAIL:
DEF build/cases/broken.def not read``.

2. Cells without logic
======================

The layout tool names each cell that it adds after the step that made it.
The following table gives these cells by name prefix and by the stage that
made them, with their area and power. Ties have no prefix, the clock tree is
split by clock and by whether a clock gate drives the branch, and ECO stands
for the report's 6_final.

====  ==========  ====================  ===========  ======  =========  ======
Line  Prefix      Kind by name          Stage        Cells   um2        mW
====  ==========  ====================  ===========  ======  =========  ======
A1    load_slew   slew                  3_place         445    5,365.2   0.382
A2    load_slew   slew                  4_cts           161    1,810.8   0.002
A3    load_slew   slew                  5_grt            63      907.2   0.013
A4    load_slew   slew                  ECO               1       14.5   0.000
A5    max_cap     capacitance           3_place         171    1,378.9   0.108
A6    max_cap     capacitance           4_cts             1        7.3   0.000
A7    max_cap     capacitance           5_grt            22      194.1   0.005
A8    fanout      fanout                3_place         501    3,826.6   0.059
A9    fanout      fanout                4_cts           516    3,817.5   0.008
A10   fanout      fanout                5_grt           791    6,132.7   0.052
A11   rebuffer    setup rebuffer        3_global      4,770   35,843.5   0.554
A12   rebuffer    setup rebuffer        3_place         709    5,602.9   0.194
A13   rebuffer    setup rebuffer        4_cts           965    9,480.2   0.274
A14   hold        hold                  3_place          18      243.1   0.002
A15   hold        hold                  4_cts           199    2,661.7   0.023
A16   hold        hold                  5_grt            74      711.2   0.006
A17   hold        hold                  ECO             327    2,427.7   0.013
A18   input       port buffer           3_place         120      919.9   0.111
A19   output      port buffer           3_place          52      377.4   0.002
A20               ties                  2_floorplan       2       14.5   0.000
A21               ties                  3_place       2,168   15,734.5   0.000
A22   ANTENNA\_   antenna diode         5_route           3       16.3   0.000
A23   clock\_     clock trunk, clk      4_cts             3      136.1   0.114
A24   clkbuf\_    clock tree, clk       4_cts           645   11,966.0   8.524
A25   clkbuf\_    below gates, clk      4_cts           985   24,957.1   0.232
A26   clkbuf\_    clock tree, head_clk  4_cts            13      350.2   0.111
A27   clkbuf\_    clock tree, reg_clk   4_cts            15      440.9   0.045
====  ==========  ====================  ===========  ======  =========  ======

The repair cells (A1 to A19) take 81,722 um2, 9.8% of the cell area, and
1.808 mW. The ties take 15,749 um2 and no power to speak of, and the clock
tree 37,850 um2 and 9.026 mW, almost all of it in the 648 cells above the
gates (A23, A24).

The prefix gives the cause in every stage but two, as the logs show. No
timing repair runs in 3_global, and its 7,478 new cells, named rebuffer, are
the design repair of the timing-driven global placement (``GPL-0107
Timing-driven: repair_design delta area: 53163.737 um^2 (+10.57%)``), so
A11 is repair for slew, capacitance and fanout, not for setup. In 5_grt the
setup repair inserted 541 buffers and the design repair 335, and the DEF
adds 876 cells, all named load_slew, max_cap or fanout, so A10 holds the 541
setup buffers.

3. Stage logs against the layouts
=================================

The logs count what each repair did within its stage, and the DEFs what was
left at its end. The following table sets them side by side. Removed cells
were buffers and inverters of earlier stages, and in 3_place also synthesized
cells of the 246 logic cones that the setup repair rebuilt.

===========  ==========================================  ============================================
Stage        Log                                         DEF at the stage's end
===========  ==========================================  ============================================
3_global     placement's design repair, +10.57% area     7,478 rebuffer added, 1,247 synthesized cells
                                                         removed
3_place      120 input and 52 output buffers, design     559 load_slew, 192 max_cap, 583 fanout,
             repair 1,958 buffers on 1,598 nets, 2,168   1,190 rebuffer, 18 hold, 172 port, 2,168 ties
             ties with 491 buffers removed, setup        and 417 remap added, 2,016 rebuffer and 470
             removed 2,248 and inserted 1,320, 18 hold   synthesized cells removed
4_cts        1,630, 13 and 15 tree buffers, design 763,  161 load_slew, 1 max_cap, 516 fanout, 965
             setup removed 2,094 and inserted 1,521,     rebuffer, 199 hold, 1,661 tree added, 1,390
             hold 2 and 197                              repair and 63 synthesized cells removed
5_grt        design 335 on 332 nets, setup inserted      63 load_slew, 22 max_cap, 791 fanout, 74 hold
             541, hold 9, 2, 5 and 58                    added, none removed
5_route      3 antenna diodes                            3 ANTENNA\_ added
ECO          slew 1, hold 280, 31 and 16                 1 load_slew and 327 hold added (in 6_final)
===========  ==========================================  ============================================

4. Roots of the repair chains
=============================

For every repair cell the account walks upstream through repair cells to the
first driver that is not one, and takes that driver's net as the root. Each
root then takes the first of these classes that fits:

* SRAM read data: the driver is an ``A_DOUT`` or ``B_DOUT`` pin, whose
  Liberty limit is 0.064 pF.
* Tied pin: the driver is a tie cell.
* Port: the driver or one of the loads is a block port.
* Register resets: more than half of the loads are ``RESET_B`` pins.
* Crosses the spine: the net has pins west of the spine (x below 792.16 um)
  and east of it (x above 1,425.12 um), both below the top of the bank array
  (1,098.54 um). The spine's edges are those of the two bank columns.
* Fanout over 8: a register or logic cell drives more than eight loads
  through the chain. IHP's Liberty limits fanout to 8.
* Other: the rest.

The repair cells are given by class in the following table. The columns
after the cells split them by prefix: load_slew, max_cap and fanout as
limits, rebuffer, hold, and the port buffers.

====  ==================  =====  =====  ======  ========  ====  ====  ========  =====
Line  Class               Nets   Cells  Limits  Rebuffer  Hold  Port  um2       mW
====  ==================  =====  =====  ======  ========  ====  ====  ========  =====
B1    SRAM read data        148    158      33       125     0     0   1,135.8  0.010
B2    tied pin                2    367       0       367     0     0   2,471.2  0.000
B3    port                  175  1,797     493     1,112    20   172  12,757.0  0.121
B4    register resets         5  1,246     639       607     0     0  10,675.9  0.000
B5    crosses the spine     190    961      99       670   192     0  10,463.6  0.296
B6    fanout over 8         869  2,993     688     2,292    13     0  21,360.9  0.461
B7    other               1,818  2,384     720     1,271   393     0  22,857.8  0.920
====  ==================  =====  =====  ======  ========  ====  ====  ========  =====

The ten roots with the most repair cells are given in the following table.

====  =====  =====  ========  ===========================  =======================================
Line  Cells  Loads  Class     Root net                     Driver
====  =====  =====  ========  ===========================  =======================================
C1    1,536  7,670  port      scan_en                      port scan_en
C2    1,204  5,085  reset     _02644_                      _26965_/X (sg13g2_mux2_2)
C3      366  2,097  tied      _25421_                      _49742_/L_HI (sg13g2_tiehi)
C4       65    257  wide      u_gather.word_data[5]        its register
C5       63    257  wide      u_gather.word_data[1]        its register
C6       61    257  wide      u_gather.word_data[2]        its register
C7       60    257  wide      u_gather.word_data[0]        its register
C8       60    257  wide      u_gather.word_data[7]        its register
C9       59    257  wide      u_gather.word_data[4]        its register
C10      58    257  wide      u_gather.word_data[3]        its register
====  =====  =====  ========  ===========================  =======================================

Three nets carry 3,106 of the 9,906 repair cells. C1 is the scan enable,
which must reach every scan flop. C2 is the core reset after its test
multiplexer, on 5,084 reset pins. C3 is a constant: the one tie that
synthesis kept drives the ``RESET_B`` pins of the 2,091 registers that have
no reset (the 2,048 head FIFO entry bits and 43 others) and the ``D`` pins of
the five reset synchronizers' first stages and of ``u_regs.port_open``,
through 366 repair cells. These three take 23,119 um2, 2.8% of the cell
area, and no power in the workload, because their nets are static in it.

The head FIFO's write word (``word_data``, eight bits to 256 entries each)
takes 484 cells (C4 to C10 and ``word_data[6]`` with 58), and the rest of B6
lies mostly in the gather (1,085 cells) and in synthesized selects (1,332).
Of B5, 599 cells are on the 48 raster write-data bits, which run from the
west edge to the banks of both columns, and 48 on ``u_regs.start``. The
SRAM read data (B1) needed few cells: 148 of the 640 read-data nets have one
or two.

5. Tie cells
============

Every tie cell holds exactly one pin. The following table sums the report's
lines D1 to D35 by pin group. The bank pins are those of the eight banks, and
the error-row pins those of its two macros.

========  ================================================  =====  =====  ========
Lines     Pins                                              Value  Cells       um2
========  ================================================  =====  =====  ========
D1-D8     bank BIST pins (A_BIST_*)                             0  1,136   8,244.6
D9        bank bit mask A_BM                                    1    512   3,715.9
D10       bank A_DLY                                            1      8      58.1
D11-D18   error-row BIST pins, port A (A_BIST_*)                0    156   1,132.2
D23-D30   error-row BIST pins, port B (B_BIST_*)                0    156   1,132.2
D19, D31  error-row bit masks A_BM, B_BM                        1    128     929.0
D21, D32  error-row A_DLY, B_DLY                                1      4      29.0
D20       error-row A_DIN (port A only reads)                   0     64     464.5
D22, D33  error-row A_WEN, B_REN                                0      4      29.0
D34       u_gather.second_pending D, through rebuffer100        0      1       7.3
D35       the constant net of C3, through rebuffer390           1      1       7.3
========  ================================================  =====  =====  ========

The 2,168 ties of the SRAMs (D1 to D33) take 15,734 um2, of which the BIST
pins take 10,509 um2 and the bit masks 4,645 um2.

6. Clock gating
===============

A register is gated when its clock pin is reached from an ``sg13g2_slgcp_1``
through clock tree and repair buffers. The following table gives the
registers by unit and clock, the free ones whose synthesized name carries
``$_DFFE_`` (an enable in the RTL, so they hold their value in some cycles),
and the power of each group.

====  =========  ========  =========  =====  =====  ======  ========  =======  =======
Line  Unit       Clock     Registers  Gated  Free   Free,   Gated mW  Free mW  Free,
                                                    DFFE                       DFFE mW
====  =========  ========  =========  =====  =====  ======  ========  =======  =======
E1    u_gather   clk           3,501  1,152  2,349   1,087     0.336   11.612    5.136
E2    u_headout  clk           2,115  2,048     67       4     1.069    0.309    0.018
E3    u_headout  head_clk         61      0     61      21     0.000    0.168    0.064
E4    u_linebuf  clk             520    512      8       0     0.302    0.041    0.000
E5    u_errrow   clk             111     64     47      45     0.164    0.232    0.223
E6    u_interp   clk             585      0    585     568     0.000    2.783    2.702
E7    u_raster   clk             195      0    195     178     0.000    0.899    0.830
E8    u_regs     clk             179      0    179     155     0.000    0.879    0.761
E9    u_regs     reg_clk          80      0     80      77     0.000    0.069    0.066
E10   resets     clk               4      0      4       0     0.000    0.020    0.000
E11   resets     head_clk          4      0      4       0     0.000    0.011    0.000
E12   resets     reg_clk           2      0      2       0     0.000    0.002    0.000
====  =========  ========  =========  =====  =====  ======  ========  =======  =======

The 313 gates clock 3,776 of the 7,210 registers on clk (52.4%): 256 head
FIFO entries of 8 bits, 48 gather slots of 24, 8 banks of 64 and one
error-row gate of 64. The free registers draw 17.0 mW of the registers'
18.9 mW, a free one about 4.8 uW and a gated one about 0.5 uW. The 2,135
free registers with an RTL enable draw 9.80 mW, most of them in the gather
(E1) and the interpolator (E6).

7. Power by kind
================

The following table gives the workload power of every kind of cell, from
sign-off's ``power/instances.tsv`` at the typical corner.

====  ==============  =======  ===========  ========  ===========  =======  ======
Line  Kind            Cells    um2          Internal  Switching    Leakage  Total
                                            mW        mW           mW       mW
====  ==============  =======  ===========  ========  ===========  =======  ======
F1    clock tree        1,661     37,850.2     4.178        4.847    0.001   9.026
F2    registers         7,357    468,563.4    18.019        0.873    0.005  18.897
F3    clock gates         313      9,654.4     0.550        0.006    0.000   0.556
F4    logic            22,964    220,560.3     0.434        0.927    0.003   1.364
F5    repair cells      9,906     81,722.4     0.216        1.591    0.001   1.808
F6    tie cells         2,170     15,749.0     0.000        0.000    0.000   0.000
F7    macros               10  1,502,119.5     6.389        0.016    0.004   6.409
F8    antenna diodes        3         16.3     0.000        0.000    0.000   0.000
F9    fill            158,098  2,000,738.9     0.000        0.000    0.000   0.000
..    sum             202,482  4,336,974.3    29.786        8.260    0.015  38.060
====  ==============  =======  ===========  ========  ===========  =======  ======

The sum equals the file's total, 38.0605 mW, and sign-off's
``power_mw`` in ``report.json``, with no difference at 0.1 uW. Sign-off's
own groups are sums of these lines: clock 9.582 mW (F1, F3), sequential
18.897 mW (F2), macros 6.409 mW (F7) and combinational 3.172 mW (F4, F5,
F6, F8). Sign-off counts 44,374 placed cells because it leaves out the ten
macros.

8. Not read or not checked
==========================

* The ECO databases were not read, so the ECO's cells (A4, A17) are not
  split by round in the layout. The logs split them.
* The prefixes of A10 and A11 do not give their cause, as section 2 says.
  The record corrects this from the logs, while the report keeps the kind
  by name.
* Power is that of the one workload run at the typical corner. The scan
  enable, the resets and the ties are static in it, so their lines show
  area and no power. No timing report was read, so no line says whether its
  cells can go without a timing miss.
* The classes of section 4 depend on their order. A root of a class listed
  earlier is not counted in a later one, for example the reset tree (C2),
  which also crosses the spine.
* Specification 7.5 gives 70% of the core clock's registers behind 321
  gates, with the gather's 48 staging gates clocking a 64-bit word each. The
  routed layout of r17 has 313 gates, 52.4% of the clk registers behind
  them, and 24 registers behind each gather gate.
* ``make account`` is not part of CI or of ``make signoff``. Its bad case is
  run by hand as above.
