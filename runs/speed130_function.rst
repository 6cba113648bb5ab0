.. ===========================================================================
.. speed130_function.rst : function at the 130 MHz clock ratio
.. ===========================================================================

=============================================
Function at the 130 MHz Clock Ratio (step 1)
=============================================

1. Summary
==========

Release 2.0 runs the core clock at 7.692 ns. This step folded the raster
drain of releases 1.2 and 1.3 into the RTL, testbench and model, deepened the
head FIFO for the new ratio, and taught the testbench the new clock and the
design's FIFO depth. The testbench and model are locked after it. The runs
below were made with ``make bench``, ``make bench-sky130`` and ``make
mutants`` on the commits named in each table, on this machine, with the
simulator and sign-off versions of tools/README.rst.

The workload figures at the old and new ratio are given in the following
table. The 256-entry figures at 7.692 ns come from a build of the FIFO at
its old depth on the deepened RTL's branch and were not committed.

============================  ===============  ===============  ===============
Figure (workload run)         1.3, 8.695 ns,   256 entries,     2.0, 7.692 ns,
                              256 entries      7.692 ns         320 entries
============================  ===============  ===============  ===============
line_cycles (bound 576)       529              598 (missed)     529
FIFO high-water mark          249              not kept         280
Raster's longest line         511              511              511
latency_cycles (bound 12)     12               12               12
head_stall line time          within 576       618 (missed)     within 576
============================  ===============  ===============  ===============

The IHP bench passes all 12 runs (17 of 17 sign-off items) at 7.692 ns and
the sky130 bench passes at its own 12.5 ns, both at commit 12d542f and
again at e6ff475, which the head keeps. Every
run's first note prints ``clk 7.692 ns`` on IHP. Mutants and coverage at the
same commit, and again at e6ff475, are given in the following table.

==========================  ==============  ===================
Figure                      Result          Threshold
==========================  ==============  ===================
Mutants, all                30 of 30        85%
Mutants, control            20 of 20        70%
Line coverage               99.27%          90%
Branch coverage             97.70%          90%
==========================  ==============  ===================

2. Head FIFO
============

The FIFO holds 320 entries at four lanes and 64 at two (specification 3.7).
Its pointers count over a window of twice the depth in the middle of a
10-bit reflected Gray code, so that every step, the wrap included, changes
one bit. The hold level stays at the depth less 8, for the lanes' skid. The
fastest line peaks at 280 words, against a hold level of 312, which leaves
the head side a pause allowance of 31 head_clk cycles a line (interface 2).

3. Fault found at the new ratio
===============================

A core reset flushes the FIFO at one word a head_clk cycle. With 320 words
that takes about 715 core cycles at 130 MHz, longer than the error-row clear
of 514 cycles that closes the ports. A print started as the ports opened
lost its first line, because the core side discards words until the first
line start after the flush. At 115 MHz with 256 entries the flush always
ended inside the clear. The new bench case reset_full (a core reset with the
FIFO held full by the head, and a print as soon as the ports accept) failed
on the RTL of commit a122bd1:

.. code-block:: text

   ERROR cycle 61370: register write acknowledged 538 cycles after a core reset, before the flush of a full FIFO could end
   ERROR line 0 word 0: expected 000, seen 0fe (start in 61425..61639          )

The ports now stay closed after a core reset until the clear and that flush
have both ended (commit fe5fd76, specification 2.9 and 3.7, interface 5).
reset_full passes on the fixed RTL, where the write was acknowledged 707
cycles after the reset.

4. Testbench changes
====================

The testbench changed from release 1.3 (commit 38ce81b) in the hunks listed
in the following table, by their lines in ``tb/`` at commit c252fd9. The
one later change folds its three conversions of head cycles into core
cycles into one function, head_in_core(), with the same results. The drain's hunks are release 1.2's patch,
folded in unchanged, and the others are those of this step. No check was
removed or loosened except where the table says so.

=============================  ================================================  ==============================================
Hunk (new lines)               Change                                            Reason
=============================  ================================================  ==============================================
nde_bench.sv 21                Default core clock 7.692 ns                       Release 2.0's period
nde_tb.sv 77                   Clock branch for 7.692 ns                         Only 8.695, 10, 12.5 and 20 ns existed
nde_bench.sv 27, 2733-2742     Depth read from FIFO_DEPTH, checked to lie in     The depth is the design's (interface 3), no
                               1 to 511, given to the scoreboard and register    longer fixed at 256 or 16
                               model
nde_scoreboard.sv 241-245      configure() takes the depth                       As above
nde_bench.sv 1402, 1424-1427   Regs run reads FIFO_DEPTH and checks that it      New register. 0x03C was an unmapped address
                               ignores writes                                    read as 0 before
nde_bench.sv 2728-2729         ID check compares bits 31 to 16 only              Drain patch. The version field is the regs
                                                                                 run's
nde_bench.sv 293-353 (part)    steady_period(): lines of steady prints 1,000     1,000 cycles is 7.69 us at 130 MHz, under the
                               cycles apart, or (512 + allowance) head cycles    head's 8.53 us line, so the FIFO filled, the
                               where that is longer (1,177 at 7.692 ns)          lanes slowed to the head and strobes dropped
nde_bench.sv 1448, 1568,       stretch * 1000 replaced by steady_period()        As above (regs, flags, dead_edges and
1614, 1696, 1900, 1938,                                                          dead_rows failed at 1,000)
1994, 2122, 2192
nde_bench.sv 420-431           Head pauses up to the interface's allowance,      The stated allowance is now 31 head cycles a
                               31 head cycles at four lanes (12 at two)          line at four lanes
nde_bench.sv 293-353 (part),   ports_closed_until(): the 16-cycle bound on a     The ports now wait for the flush after a core
627                            register access starts after the clear and a      reset (section 3). The bound is the flush of
                               full FIFO's flush (719 cycles)                    a full FIFO, so it is looser where the FIFO
                                                                                 held few words
nde_bench.sv 1736-1770, 2693   New case reset_full                               Section 3
nde_bench.sv 2240-2244         head_stall's long stall falls in line 10 at       At 7.692 ns the LINE_TIME clear took more
                               word 511 - depth - 5 (was line 9, word 250)       core cycles, line 9 started before it and the
                                                                                 lower bound on the line time was lost (mutant
                                                                                 103 survived). 250 was 511 - 256 - 5
nde_bench.sv 71, 189,          A tick in the first cycle after rst_n rises,      A core reset synchronizer bypassed by
1625-1627, 1631-1632           which the core's reset synchronizer still         test_mode stuck at 1 passed the bench before,
                               holds, must not be counted                        and fails reset_core now (ENC_PERIOD 2 for
                                                                                 0xFFFF). Written for mutant 14 of the sky130
                                                                                 draw, which is the register side's and
                                                                                 survives (section 5)
nde_bench.sv 88-99, 134,       Drain: the pipeline's untaken lines, STATUS       Release 1.2's patch (drain_next, drain_start,
195-203, 235-236, 255-256,     DRAIN checks, STATUS bit 2 allowed, and the       drain_one, drain_reset, drain_pulse,
270-276, 293-353 (part),       six drain cases                                   drain_cancel)
657, 720, 884, 940-944,
2352-2627, 2704-2709, 2717
=============================  ================================================  ==============================================

The model changed in the ID version (3), the FIFO_DEPTH register, which
returns the depth that the bench read, and the drain's hunks of release 1.2.

5. Not run, and open
====================

* Runs of the sky130 configuration's own mutants (``signoff run
  signoff/nde_sky130.toml --only mutants,coverage``, outside CI) at commits
  12d542f and c252fd9 passed their thresholds with the same three
  survivors. The testbench is locked for release 2.0, so they stay open.
  Each is listed below with the test that it needs. These tests were worked
  out from the RTL and the sky130 wrappers, and were neither written nor
  run.

  - 10, clk inverted at pin CLK of ``u_headout.g_entry[238].u_gate.u_icg``.
    The gate then opens at the falling clk edge, and entry 238 loads its
    word half a cycle early. The word is the same, and the head side reads
    the entry only behind the synchronized write pointer, so no port shows
    the fault in a zero-delay simulation. The test needs a check on every
    clock-gate wrapper that gclk rises only with a rising edge of clk, in
    any four-lane run with traffic, because every line of 512 words passes
    each entry. The mutant fails it at the first write of entry 238.
  - 15, clk inverted at pin CLK of
    ``u_headout.g_read_sync[0].u_sync.stage0``. A change of read_gray bit 0
    in the first half of a clk cycle then reaches the core side one cycle
    early. The Gray steps still arrive in order, and a read seen one cycle
    early moves the fill and the hold by one cycle, which the bench's bounds
    do not show. The test needs a check on every synchronizer wrapper that q
    equals d as it was two rising clk edges before, in any run with head
    traffic. The free-running clocks place bit 0's changes in both halves
    of the clk cycle, and the mutant fails the check at the first change in
    the first half.
  - 14, test_mode stuck at 1 at the bypass of ``u_reg_reset``, whose output
    resets the register side. The report names the shared net
    ``u_core_reset.test_mode`` and the cone of ``u_regs.u_ack_sync.rst_n``.
    The register side then leaves reset as soon as reg_rst_n rises, two
    reg_clk cycles early. The reset_core tick of section 4 was written for
    this mutant and catches the same bypass of the core's own synchronizer
    (a hand-made copy of that fault on the IHP RTL fails reset_core and
    passed before), but not the register side's, since the bench does not
    time the register handshake against the two-cycle release. The test
    needs a register read held requested while reg_rst_n rises, with the
    core out of reset, and a check that reg_ack does not rise before the
    seventh rising reg_clk edge after reg_rst_n rises. Through the
    synchronizer the port opens at the third edge and captures the request
    at the fourth, and the acknowledge takes three more edges to return.
    The mutant captures at the second edge and acknowledges by the sixth.
* The two-lane configuration was not simulated in this step. Its depth of
  64 and allowance of 12 head cycles rested on arithmetic and a FIFO-only
  test outside the repository. It was simulated later on the locked bench
  (``make bench-two-lanes``, runs/two_lanes.rst): 9 of 12 runs pass.
* The 12 IHP runs took 42 s of simulation at a122bd1, 39.7 s at e6ff475,
  47 s in the CI run of 53047bc and 49 s with the layout running beside
  them, against the 40 s that the plan aims at. The longer line periods of steady prints and reset_full add to
  it.
* Netlist simulation and every layout check of the new RTL belong to the
  trial (run r24) and the closure.
