.. ===========================================================================
.. port_record.rst : sky130 to IHP SG13G2 port of nde
.. ===========================================================================

==================================
Nozzle Data Engine Port Record
==================================

1. Port
=======

The nozzle data engine is ported from sky130 to IHP SG13G2. The IHP block,
``nde``, targets 130 MHz from release 2.0 (115 MHz in releases 1.0 to
1.3) and is laid out to GDS. The sky130 reference,
``nde_sky130``, runs at the original 80 MHz and is synthesized only. Both
configurations build the same RTL with the top module ``nde_top`` and must
pass the same testbench.

Everything that depends on the kit sits behind four wrapper modules, two for
memories and two for clock cells. Each wrapper has one version for each kit
with the same module name and ports, and each configuration compiles its own
kit's version. No other RTL file names a kit cell.

The sky130 part had a separate read port on each line-buffer bank. The common
RTL now uses one port on each bank, so raster writes take bank cycles from
the gather on both kits, and the second sky130 port is held idle.

2. Memories
===========

Every memory of the block is listed in the following table with its macros on
both kits. Macro sizes are taken from the kits' LEF views.

=================  ===============  ===================================  =====  ====================================  =====
Memory             Wrapper          IHP macro (size in um)               Count  sky130 macro (size in um)             Count
=================  ===============  ===================================  =====  ====================================  =====
Line buffer bank   nde_bank_mem     RM_IHPSG13_1P_512x64_c2_bm_bist      8      sky130_sram_2kbyte_1rw1r_32x512_8     16
0 to 7                              (784.48 x 191.34)                           (683.1 x 416.54), two for each bank
Error row 0 and 1  nde_err_mem      RM_IHPSG13_2P_512x32_c2_bm_bist      2      sky130_sram_2kbyte_1rw1r_32x512_8     2
                                    (685.49 x 219.77)                           (683.1 x 416.54)
Total                                                                    10                                            18
=================  ===============  ===================================  =====  ====================================  =====

The macros are connected as follows.

* ``nde_bank_mem`` presents one port of 512 words of 64 bits. On IHP it is
  one single-port macro. On sky130 it is two macros side by side (bits 31 to
  0 and 63 to 32) on their read-write port 0, with port 1 deselected.
* ``nde_err_mem`` presents one read port and one write port of 512 words
  of 32 bits. On IHP one port of the two-port macro reads and the other
  writes. On sky130 the write uses port 0 and the read uses port 1, which can
  only read.
* Bit and byte masks are tied to ones on both kits, because every write
  carries the whole word. On IHP every A_DLY and B_DLY pin is tied to 1 and
  the BIST inputs are tied inactive. Since release 1.1 the IHP pins of one
  value share tie cells, at most eight pins each (specification 7.7).

The IHP macros have slow, typical and fast timing views. The sky130 macro has
a typical view only (1.8 V, 25 C), so every sky130 figure that involves a
macro is an estimate.

3. Clock cells
==============

The clock gates and synchronizer flops are listed in the following table.
The wrapper gates and the synchronizer flops are instantiated only through
their wrappers. Synthesis infers the other gates on the RTL's enables of
four to eight core-clock registers, on both kits alike.

=======================  ================  ================  ==========================
Function                 Wrapper           IHP cell          sky130 cell
=======================  ================  ================  ==========================
Clock gate with test     nde_clkgate       sg13g2_slgcp_1    sky130_fd_sc_hd__sdlclkp_1
enable
Inferred clock gate      none              sg13g2_lgcp_1,    sky130_fd_sc_hd__dlclkp_1
                                           sg13g2_slgcp_1
                                           after the swap
Synchronizer flop        nde_sync2         sg13g2_dfrbpq_1   sky130_fd_sc_hd__dfrtp_1
Clock trunk: root and    none (layout)     sg13g2_buf_16     none (not placed)
two taps
Clock tree buffers       none (layout)     sg13g2_buf_4,     none (not placed)
                                           sg13g2_buf_8,
                                           sg13g2_buf_16
SRAM clock branch        none (layout)     sg13g2_buf_8      none (not placed)
SRAM clock trim          none (layout)     sg13g2_buf_2      none (not placed)
=======================  ================  ================  ==========================

The layout's clock cells are IHP's alone, because the sky130 reference is
not placed. Release 2.0's routed layout (run r27) holds the trunk's root
and two taps, 2,058 tree buffers (1,035 sg13g2_buf_4, 421 sg13g2_buf_8 and
602 sg13g2_buf_16 with the trunk), ten SRAM branch buffers
(``clock_sram_N``, one beside each SRAM's clock pins, which clock it 0.5 ns
early at a bank and 0.4 ns at the error row) and four trim buffers
(``clock_trim_N``, banks 1 to 4), 2,072 clock cells in all (specification
7.5).

The wrapper gate's test enable (SCE) is driven by scan_en on both kits. On
IHP the scan swap after the floorplan turns each inferred sg13g2_lgcp_1
into sg13g2_slgcp_1 with SCE on scan_en, so the IHP layout holds 680
sg13g2_slgcp_1 in all (615 in releases 1.1 to 1.3). The sky130 reference has no scan, and its inferred
gates keep the plain sky130_fd_sc_hd__dlclkp_1.

The gates and the registers behind them are counted in the synthesized
netlists by ``make clock-gates``, which runs
``flow/common/clock_gates.tcl`` on each kit's netlist and compares the
gated registers by name. The figures are given in the following table.

=========================================  ===============  ===============  ===============  ===============
Figure                                     IHP 2.0          sky130 2.0       IHP 1.1 to 1.3   sky130 1.x
=========================================  ===============  ===============  ===============  ===============
Wrapper gates                              377              377              313              313
Registers behind wrapper gates             4,288            4,288            3,776            3,776
Inferred gates                             303              303              302              300
Registers behind inferred gates            2,011            2,011            2,001            1,992
clk registers behind a gate                6,299 of 7,740   6,299 of 7,740   5,777 of 7,210   5,768 of 7,210
head_clk and reg_clk registers behind one  0 of 160         0 of 160         0 of 147         0 of 147
SRAM macros behind a gate                  0 of 10          0 of 18          0 of 10          0 of 18
=========================================  ===============  ===============  ===============  ===============

The 2.0 columns are the RTL of release 2.0, synthesized at this record's
commit (``make clock-gates``): both kits gate the same 6,299 registers with
gates of the same kinds, and the check finds no register gated on one kit
only. The 64 new head FIFO entries bring 64 wrapper gates and 512
registers. Both netlists hold the same 7,900 registers. In the RTL of
releases 1.x, the nine bits of ``u_headout.write_pointer`` were gated on IHP
alone, because IHP synthesis drew the write strobe out of the sum
write_pointer + write as one enable, and sky130 synthesis left those bits
in enable sets of fewer than four bits. In release 2.0's RTL both kits gate
the pointer's ten bits by inferred gates.

``nde_sync2`` is a two-flop synchronizer with an asynchronous clear, and
``nde_rst_sync`` is the same pair with its input tied high and a bypass for
test_mode. The pairs serve the register handshake (request and
acknowledge), the Gray pointers of the head FIFO and four reset
synchronizers: the core and register-side resets, and one reset for each side
of the head FIFO, which rst_n and head_rst_n both clear.

On sky130 the bank's read data is valid only in the cycle after the read,
because the macro's model drives unknown values at each rising edge, while the
IHP macro holds its output. The datapath registers the read data at once, so
both kits behave alike.

4. Constraints
==============

The constraints of both configurations are compared in the following table.
The IHP corners are slow 1.08 V 125 C, typical 1.20 V 25 C and fast 1.32 V
-40 C, and the sky130 corners are ss 1.60 V 100 C, tt 1.80 V 25 C and
ff 1.95 V -40 C. Budgets count from the mean clock arrival at the registers.

==========================================  ==================  ==========================
Constraint                                  IHP (nde)           sky130 (nde_sky130)
==========================================  ==================  ==========================
clk period, functional                      7.692 ns (130 MHz)  12.5 ns (80 MHz)
head_clk period, functional                 16.666 ns           16.666 ns
reg_clk period, functional                  50 ns               50 ns
Every clock, shift mode                     50 ns               50 ns
Clock uncertainty, hold and setup           0.05, 0.26 ns       0.05, 0.26 ns
Derate on cells and nets, early and late    5%                  5%
Derate on SRAM macros, early and late       5%                  10%
Raster ports, input and output              3.5, 3.5 ns         3.5, 3.5 ns
enc_tick, input                             4.8 ns              4.8 ns
Register ports, input and output            20, 20 ns           20, 20 ns
Head ports, input and output                7.5, 7.5 ns         7.5, 7.5 ns
Scan ports in functional mode               3.85 ns             6.25 ns
Every port, shift mode                      20 ns               20 ns
Input driver cell                           sg13g2_buf_4        sky130_fd_sc_hd__buf_4
Output load                                 20 fF               20 fF
rst_n to its synchronizer, maximum delay    7.692 ns            12.5 ns
head_rst_n, reg_rst_n, maximum delay        16.666, 50 ns       16.666, 50 ns
Resets, test_mode on clk, synthesis only    input delay 0       input delay 0
Core clock insertion delay                  3.0 ns at most      not applicable
Core clock skew over the flops              0.40 ns at most     not applicable
SRAM clock offset, early, layout            0.5 ns banks,       not applicable
                                            0.4 ns error row,
                                            within 0.10 ns
Static IR drop on each rail                 3% at most          not applicable
Utilization, aspect ratio                   52%, 1.6            not applicable
==========================================  ==================  ==========================

The IHP column gives release 2.0's constraints. Releases 1.0 to 1.3 had a
core period of 8.695 ns, and so 4.35 ns on the scan ports and on rst_n. The
scan port budget in functional mode is half the core period on each kit,
which is the only port budget that changes with the kit. The sky130 SRAM
takes the larger derate because it has a typical view alone. A reset port is
bounded to one period of its own clock and has no hold check, because its
release passes through a synchronizer. Both configurations set scan_en and
test_mode to 0 in functional mode and to 1 in shift mode. For synthesis
alone, both kits also read constraints/nde_synth.sdc, which lifts that bound
and times the resets and test_mode as core-clock inputs, because synthesis
gates no enable whose registers' clears it cannot time.

5. Results
==========

The figures of both configurations are given in the following table. The
nde columns are those of the released layouts: releases 1.0 to 1.3 at 115
MHz and releases 2.0 to 2.3 at 130 MHz. The nde_sky130 columns are the
reference at 80 MHz, synthesized from the RTL of releases 1.x (commit
22d8250), 2.0, 2.1 and 2.2. The nde layout figures come from the sign-off
of the clean builds of release 1.0 (run r17), release 1.1 (run r21),
release 1.3 (run r23, whose base is release 1.2's), release 2.0 (run r27),
release 2.1 (run r34), release 2.2 (run r35) and release 2.3 (run r37). The
nde_sky130 figures come from its synthesis with inferred clock gates
(``make -f flow.mk BLOCK=nde_sky130 synth``) and from the sign-off checks
that a synthesized-only design can take (``make signoff-reference``). The
gated registers of both kits come from ``make clock-gates`` (section 3).

==========================================  =========  =========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                      nde 1.0    nde 1.1    nde 1.3     nde 2.0     nde 2.1     nde 2.2     nde 2.3     nde_sky130  nde_sky130  nde_sky130  nde_sky130
                                                                                                                              1.x RTL     2.0 RTL     2.1 RTL     2.2 RTL
==========================================  =========  =========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Core clock                                  8.695 ns   8.695 ns   8.695 ns    7.692 ns    7.692 ns    7.692 ns    7.692 ns    12.5 ns     12.5 ns     12.5 ns     12.5 ns
Testbench runs                              12 pass    12 pass    12 pass     12 pass     12 pass     12 pass     12 pass     12 pass     12 pass     12 pass     12 pass
Gate simulation, synthesized netlist        pass       pass       pass        pass        pass        pass        pass        pass        pass        pass        pass
Gate simulation, routed netlist             pass       pass       pass        pass        pass        pass        pass        not placed  not placed  not placed  not placed
Synthesized cells, macros aside             31,999     29,131     29,131      30,311      30,399      30,392      30,392      22,931      23,815      23,945      23,918
Synthesized standard-cell area (um2)        599,829    580,022    580,022     614,696     615,275     615,471     615,471     296,722     311,086     312,208     311,576
Registers                                   7,357      7,357      7,357       7,900       7,900       7,900       7,900       7,357       7,900       7,900       7,900
Clock gates                                 313        615        615         680         680         680         680         613         680         680         680
Registers behind a clock gate               3,776      5,777      5,777       6,299       6,299       6,299       6,299       5,768       6,299       6,299       6,299
Synthesis slack estimate, clk               +0.039 ns  +0.385 ns  +0.385 ns   -0.055 ns   -0.11 ns    -0.13 ns    -0.13 ns    +0.016 ns   +0.027 ns   +0.03 ns    +0.05 ns
Placed cells, macros aside                  44,374     40,445     41,328      42,974      42,223      41,546      42,484      not placed  not placed  not placed  not placed
Spare cells                                 none       none       560         560         560         560         560         none        none        none        none
Worst setup slack, sign-off                 +0.082 ns  +0.232 ns  +0.131 ns   +0.232 ns   +0.248 ns   +0.143 ns   +0.430 ns   not run     not run     not run     not run
Worst hold slack, sign-off                  +0.131 ns  +0.112 ns  +0.105 ns   +0.112 ns   +0.110 ns   +0.107 ns   +0.110 ns   not run     not run     not run     not run
Foreign cells in the netlist                0          0          0           0           0           0           0           n/a         n/a         n/a         n/a
==========================================  =========  =========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The nde 1.3 column is release 1.2's base (run r22) with release 1.3's
metal-only fix of the drain, which adds no cell: run r23 rebuilt the base
with the same routed DEF (+0.132 ns of setup) and timed the fix at +0.131
ns (+0.162 ns at raster_ready) and +0.105 ns of hold. Release 1.2's own fix
on the same base was timed at -3.440 ns of setup (raster_ready, missed)
and must not be used. The sky130 reference of the 1.x RTL took the drain
only as RTL, and the patch was not applied to it.

Release 2.0's RTL has the drain in it, the head FIFO of 320 entries and the
ports' wait for the FIFO's flush, which add 543 registers and 65 clock
gates on both kits. Its IHP synthesis at 7.692 ns estimates -0.055 ns on
the interpolator's distance register (u_interp.distance[15] to [17]) and
-0.082 ns into the register side's reset synchronizer from reg_rst_n, a
path that the layout and sign-off constraints bound as a reset crossing.
On the routed layout every interpolator path keeps +1.115 ns or more on
sign-off's extraction (run r27, ``runs/r27_release20.rst``). The sky130 reference's worst estimated path at 80 MHz runs from the
gather's step_group[2] register to an entry of row 2's staging (+0.027
ns). ``make signoff-reference`` at this record's commit passed the bench
(line 529 cycles, FIFO peak 133, latency 12) and gate simulation of the
synthesized netlist (12 runs, four starts), and recorded 23,815
synthesized cells.

Release 2.1's RTL changes the register port's START hold, STATUS and the
flag access's hold of a line start, with no new register, so both kits
keep 7,900 registers and 680 gates (``make clock-gates``, no register gated
on one kit only). Its IHP synthesis (run r34) gives 30,409 cells with the
ten SRAMs and estimates -0.11 ns on the register side's reset synchronizer
from reg_rst_n, the reset crossing named above. The sky130 reference
(``make -f flow.mk BLOCK=nde_sky130 synth`` in CI at 8869da8) gives 23,963
cells with its 18 SRAMs and +0.03 ns on the interpolator's pitch
multiplier, and ``make signoff-reference`` at fb1c893 passed its bench
(line 529 cycles, FIFO peak 133, latency 12) and gate simulation of the
synthesized netlist (12 runs, four starts).

Release 2.2's RTL mends the register port across resets: the read data
is kept through a core reset, the head FIFO's fill is cleared from the
core reset on, and a flag access cut short by a register-side reset is
withdrawn. Both kits keep 7,900 registers and 680 gates (``make
clock-gates``, no register gated on one kit only). Its IHP synthesis (run
r35) gives 30,402 cells with the ten SRAMs and estimates -0.13 ns on the
register side's reset synchronizer from reg_rst_n, the reset crossing
named above. Sign-off of the routed layout gives +0.143 ns of setup, from
bank 4's read data register into an entry of row 0's staging at the slow
corner, and +0.107 ns of hold, from enc_tick into u_interp.tick at the
fast corner in both modes. The sky130 reference, synthesized at commit
01c8b9d, whose RTL is release 2.2's, gives 23,936 cells with its 18 SRAMs
and +0.05 ns from the gather's row select into an entry of row 0's
staging. ``make signoff-reference`` at that commit passed its bench (line
529 cycles, FIFO peak 133, latency 12) and gate simulation of the
synthesized netlist (12 runs, four starts), and recorded 23,918
synthesized cells. Its gate simulation of a routed netlist stays open,
because the reference is not placed.

Release 2.3 lays out release 2.2's RTL again. Its synthesis (run r37)
writes the same netlist as release 2.2's, so the synthesized figures and
the gated registers are unchanged. The routed layout holds 42,484 cells
with the macros aside (``make kinds``), 938 more than release 2.2's, most
of them cells of the timing repair, which now keeps the slack of met paths
after the clock tree and on the global routes. Sign-off of the routed
layout gives +0.430 ns of setup, from bank 2's SRAM output into its read
data register at the slow corner. Its worst minimum-delay check is +0.110
ns, the removal of the register side's reset synchronizer from reg_rst_n at
the fast corner in shift mode. The worst hold check proper is +0.116 ns,
from one tail register of the gather's row 3 into the scan input of another
at the fast corner in both modes.

The two-lane design (LANES = 2), which is synthesized but not laid out,
gives 23,542 cells with the ten SRAMs, 5,509 registers and 1,950,711 um2
with the SRAMs on IHP (``make synth-two-lanes``, the script and
constraints of the four-lane synthesis, at commit ab3e26d, whose RTL is
release 2.2's), against 30,402 cells and 7,900 registers at four lanes.
Its estimate misses 7.692 ns by 0.09 ns on the same reset crossing. The
RTL of release 2.1 gave 23,812 cells and 1,952,881 um2 at two lanes.

Before its synthesis inferred gates, the sky130 reference of the 1.x RTL
had 24,789 cells, 304,552 um2 of standard cells, the 313 wrapper gates
alone and a slack estimate of +0.020 ns. The inferred gates replaced the
enable multiplexers of 1,992 registers, which saved 1,858 cells.

The slack estimates are the synthesis tool's own, for a buffered layout with
wires estimated from fan-out and placement density. The sky130 figures rest
on the sky130 SRAM's typical-only view, so they are estimates. Both kits'
synthesis reads the reset ports and test_mode as timed core-clock inputs
(section 4). Hold is not checked on sky130, because the reference has no
clock tree.

6. Foreign cells
================

No sky130 cell may appear in the IHP netlist. The foreign-cell check, a
project script, reads every IHP netlist that the flow writes and fails on any
instance whose master is neither an IHP SG13G2 standard cell nor one of the
two IHP SRAM macros above. Its result is entered in the results table with
the run that made it.
