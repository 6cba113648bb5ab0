.. ===========================================================================
.. sky130_mutants.rst : tests for the sky130 configuration's survivors
.. ===========================================================================

================================================
Sky130 Mutants: Tests for Survivors 14 and 15
================================================

1. Runs
=======

The sky130 configuration draws its own mutants from its own wrappers
(rtl/sky130/), so its draw differs from IHP's. Before this change it passed
its thresholds with three survivors. Two new tests now catch 14 and 15, and
10 stays. The runs are given in the following table. Each used
``signoff run signoff/nde_sky130.toml -j 4 --only mutants,coverage`` outside
CI. The last column is the final testbench of release 2.1, in which the
sky130 runs also hold the release's flush tests.

==========================  ==================  ==================  ==================
Item                        Before              With the tests      Final testbench
==========================  ==================  ==================  ==================
Commit                      5461404 (RTL 2.0)   cb9b236 (RTL 2.1)   0bf3c4c (RTL 2.1)
All mutants caught          27 of 30 (90.0%)    29 of 30 (96.7%)    29 of 30 (96.7%)
Control mutants caught      20 of 20            20 of 20            20 of 20
Survivors                   10, 14, 15          10                  10
Lines covered               1,094 of 1,102      1,094 of 1,102      1,094 of 1,102
                            (99.27%)            (99.27%)            (99.27%)
Branches covered            509 of 521          509 of 521          509 of 521
                            (97.70%)            (97.70%)            (97.70%)
Run time (coverage and      714 s               656 s               765 s (coverage
mutants, 4 cores)                                                   135 s, mutants
                                                                    763 s)
==========================  ==================  ==================  ==================

The draw kept its numbers across the RTL change and the added tests. The
before column was taken on release 2.0's RTL, and the configuration was not
run again on release 2.1's RTL without the new tests. At 0bf3c4c mutant 14
was caught in the regs run and 15 in the clamp run, by the same messages
as at cb9b236 (section 2).

2. Survivors and Tests
======================

Each survivor and the test that now fails on it are given in the following
table.

=====  ==========================================  ===============  ==========================================
No.    Mutation                                    Test             Message on the mutant
=====  ==========================================  ===============  ==========================================
14     test_mode stuck at 1 at the bypass of       reset_register   read held through reg_rst_n acknowledged
       ``u_reg_reset``                                              at edge 5 after the release, before 6
15     clk inverted at pin CLK of                  read_pointer     a word taken at edge 1 of the FIFO_PEAK
       ``u_headout.g_read_sync[0].u_sync.stage0``                   clear was counted, one at edge 1 was not
10     clk inverted at pin CLK of                  none             survives
       ``u_headout.g_entry[238].u_gate.u_icg``
=====  ==========================================  ===============  ==========================================

The mutations sit in rtl/sky130/nde_rst_sync.sv line 29, nde_sync2.sv line
14 and nde_clkgate.sv line 12. On both kits reset_register is placed in the
run ``test=regs,drain_one,drain_pulse,flush_drain_reset,reset_register``
and read_pointer in
``test=clamp,flush_clock_stop,flush_cancel,flush_start_again,read_pointer
+head_ns=8``. In the final run the two messages came at cycles 132240 and
73596 of those runs.

Mutant 14 makes the register side leave reset as soon as reg_rst_n rises,
two reg_clk edges early. The bench checked that reg_ack stays low while the
side leaves reset, but an access takes longer than those two edges, so
nothing failed. reset_register first times four plain reads of ID and keeps
the longest (4 edges from the first edge that samples reg_req to the edge
that samples reg_ack, at both kits' clocks). It then holds a read of ID
requested while reg_rst_n is low and releases the reset. The read may be
served only from the first cycle after the reset ends, so reg_ack must not
come before edge 2 + 4 after the release. The design acknowledges at edge
7, because the port opens one edge after the reset ends. The mutant
acknowledges at edge 5.

Mutant 15 samples bit 0 of the read pointer's Gray code on the falling
edge of clk, so a take in the first half of a core cycle that changes bit 0
reaches the core side one cycle early. The words and the order are
unchanged, and the bench's bounds on the fill and the hold are loose by
more than a cycle. read_pointer stalls the head side in the last line of a
one-line print once fewer words are left to write than the hold threshold,
so the lanes finish the line and nothing more is written. FIFO_PEAK is then
cleared in a known core cycle and read back, which gives the fill that the
core side saw in that cycle. Around each clear one word is taken at a
chosen head edge, at offsets -1 to 2 core edges from the clear's capture
edge, at the first and last head edge of that core cycle and at both
parities of the pointer, in four rounds a reg_clk cycle apart (64 samples).
A word taken at a given edge must be counted, or not, the same way every
time. The design counts every word taken up to edge 0 and none after. The
mutant counts 3 of the 16 taken at edge 1. The test runs with head_clk at
8 ns, whose edges fall at many phases against clk. At 16.666 ns the three
clocks of the sky130 bench are locked to each other, and the take at edge
1 can fall in the second half of the cycle for a whole run.

IHP's draw has faults at the same wrappers, but they are stuck-at faults (a
clock stuck at 0 at an entry's gate, a synchronizer input stuck at 1) that
lose words or hang a run, so the bench always caught them.

3. Survivor 10
==============

Mutant 10 inverts the clock at the gate of head FIFO entry 238. The gate's
latch then opens while clk is high and the entry loads on the falling edge,
half a cycle before the rising edge at which it would load. It loads the
same word, because word_data and the gate's enable come from registers on
the rising edge of clk. The head side reads the entry only after the write
pointer that covers it has crossed, which is several rising edges later. No
input sequence makes the port outputs differ in a zero-delay simulation,
scan_en included, so no test at the ports can catch it. What would find it
is a check of the gate's clock pin against clk (a structural check of the
netlist) or timing, where the entry's data path becomes a half-cycle path.
A bench check on the wrapper's gclk would reach inside the design, which
the bench does not do. The mutant stays a survivor, within the bar of 26 of
30.

4. Other Runs
=============

The other runs at 0bf3c4c, the final testbench of release 2.1, are given in
the following table. Each sign-off run used the command of its make target
with ``-j 4`` added.

===========================================  ==========================================
Run                                          Result
===========================================  ==========================================
IHP mutants and coverage (``make mutants``)  30 of 30 and 20 of 20 caught, lines 99.27%,
                                             branches 97.70%, 458 s
IHP bench (``make bench``)                   17 of 17 items, 12 runs in 57 s
sky130 bench (``make bench-sky130``)         17 of 17 items, 12 runs in 111 s
Two lanes (``make bench-two-lanes``)         12 of 12 runs in 21 s
===========================================  ==========================================

The run times were taken with other work on the machine. At cb9b236 the
sky130 runs took 96 s, before they held release 2.1's flush tests. The share
of the rise that the flush tests take was not measured. read_pointer adds
196 us of simulation to the sky130 clamp run (336 us before, 532 us after,
measured at cb9b236) and about 150 us at 7.692 ns. reset_register adds about
1 us to the regs run. read_pointer takes its capture edge from the same
search as drain_pulse, which finds no reg_clk edge clear of the core edges
at a 10 ns core clock. No run uses that clock.
