.. ===========================================================================
.. two_lanes.rst : the locked testbench on the two-lane design
.. ===========================================================================

=============================================
Two Lanes: the Locked Testbench at 7.692 ns
=============================================

1. Run
======

==========================  ==================================================
Design                      ``nde_top`` with ``LANES = 2`` (64-entry head
                            FIFO, hold level 56, pause allowance 12 head
                            cycles), IHP wrappers, RTL only
Testbench                   tb/ and model/ as locked, unchanged
Runs                        the 12 of ``designs/nde.json`` (28 tests), as
                            ``make bench`` runs them
Core clock                  7.692 ns (``+period_ns=7.692`` added last);
                            head_clk 16.666 ns unless the run sets
                            ``+head_ns``
Commit                      b997a28 (branch ``lanes``)
Simulator                   the simulator of tools/README.rst, ``bench_run`` in
                            ``tools/tools.mk``, one thread a run
Command                     ``make bench-two-lanes``
Result                      **9 of 12 runs pass; 3 fail**
Simulation time             14.5 s wall for all 12 runs, each built and run
                            in turn (0.6 to 1.6 s a run)
==========================  ==================================================

Sign-off's bench cannot run this design. It builds with Verilator and no
parameter override ('signoff help function': the bench "doesn't override
parameters"), its design description has no parameter key, and Verilator
takes ``-G`` only at the top and a defparam only one level down
("Unsupported: defparam with more than one dot"). The testbench has no
``LANES`` parameter either: it instantiates ``nde_top`` with none and reads
the lane count from the ID register and the depth from FIFO_DEPTH, so
``-GLANES=2`` at ``nde_tb`` is refused ("no top has this parameter").
``checks/two_lanes/nde_tb_two_lanes.sv`` is therefore a configuration,
``instance nde_tb.dut use #(.LANES(2))``, built with the files of
``designs/nde.json``, the cell models that the scan flush uses and the
SRAMs' functional models. The bench takes the lane count and depth from the
design, and the two-lane values show in its figures (a line of 1,039 cycles,
a FIFO peak of 44) and in its line periods, which it doubles at two lanes.
Section 4 gives the checks on this set-up.

2. Results
==========

Figures are those that the bench prints. Cycles are core cycles. The four-lane
column is the same command with ``BENCH_TOP=nde_tb``.

========================================================  ======  ====================  =======================
Run                                                       Result  Two lanes             Four lanes (control)
========================================================  ======  ====================  =======================
test=workload                                             pass    line_cycles 1,039;    pass; 529; 280 of 320;
                                                                  fifo_peak 44 of 64;   511
                                                                  raster_cycles 351
test=latency,strobe_steps,flag_meets_strobe,head_ns=2.5   FAIL    latency_cycles 13;    pass; latency_cycles 12
                                                                  16 errors
test=encoder,head_ns=4                                    pass    9,216 words           pass
test=regs,drain_one,drain_pulse                           pass    40,960 words          pass
test=flags,dead_spread,dead_banks                         pass    36,864 words          pass
test=reset_core,reset_restart,reset_full,drain_reset      FAIL    1 error               pass
test=reset_head,reset_drop,drain_cancel                   pass    30,096 words          pass
test=dead_edges,dead_rows                                 pass    54,272 words          pass
test=clamp,head_ns=8                                      pass    18,432 words          pass
test=late_end,raster_end,drain_next,head_ns=8             FAIL    1 error               pass
test=overrun,drop_strobe                                  pass    29,696 words          pass
test=head_stall,drain_start                               pass    19,456 words          pass
========================================================  ======  ====================  =======================

"Words" are the head words that the scoreboard checked in the run. The
four-lane runs checked the same counts, save 44,032 in the latency run,
where the three lines that strobe_steps dropped at two lanes (1,536 words)
make the difference. The workload's peak of 44 is the
specification's 44 words as the core side sees them (spec 3.7), and its line
of 1,039 cycles is the "about 1,060" of spec 3.4.

3. Failures
===========

Cycles are those of the run's own log in
``build/bench_two_lanes/nde_tb_two_lanes``.

3.1 Latency 13, and 17 from a strobe that meets a FLAGS write
---------------------------------------------------------------

*latency* (run 2): ``ERROR cycle 6429: LATENCY 13 over 12 with no bank
contention``, and the same for each of the nine lines read (cycles 6429 to
16778). LATENCY, the time from line start to the first head word written,
is 13 on every line. It is 12 at four lanes.

*flag_meets_strobe* (run 2): ``ERROR cycle 89353: line 8: first head word
written 17 cycles after its strobe, over 16``, with the note ``FLAGS write
met the strobe of line 8: start +4, first head word +17``. At four lanes the
same line gives +16.

The extra cycle is the two-lane head word. In ``rtl/nde_gather.sv`` the
head-word register writes the FIFO (``word_valid``) only on lane 0's drop of
the pair's second segment (``drop_context[0] == SEGMENTS - 1``), holding the
first segment's drop in ``drop_held`` for a cycle ("With two lanes the first
segment of each pair waits one cycle for the second"), and the gather holds
each position a second cycle for it (``second_pending``). Specification
3.5 budgets 12 cycles with no row for this cycle and keeps 4 in reserve for
a flag access that delays the line start, against a bound of 16 stated with
no lane count (3.2 offers LANES of 4 or 2). At two lanes the reserve is 3,
so the first head word of a line whose strobe meets a FLAGS access comes 17
cycles after the strobe: at two lanes the RTL misses spec 3.5 by one cycle,
or the budget leaves two lanes out; which of them changes is open. The
bench's limit of 12 on LATENCY is that budget. Nothing was changed.

3.2 Strobe steps at a period shorter than the two-lane line
-----------------------------------------------------------

*strobe_steps* (run 2): ``ERROR cycle 76275: strobes dropped with no
overrun`` (DROP_COUNT 3), then at cycle 76366 STROBE_WAITED and
STROBE_DROPPED set where 0 was expected, and ``strobe to first word varies
from 2186.30 to 8863.34 ns``. The test's encoder runs at 769 cycles a tick
with a pitch of 1 + 1/256 ticks, not scaled with the lane count, which
gives a strobe about every 772 cycles, shorter than a two-lane line of
about 1,039. Strobes wait and drop, as the design should do then. The
test's own check, the interpolator's sub-cycle steps, went unchecked.
STROBE_WAITED and STROBE_DROPPED are write-one-to-clear, and no test after
strobe_steps in this run clears them, so they were still set when
flag_meets_strobe ended and failed again at cycle 114457. flag_meets_strobe
alone gives only the error of 3.1.

3.3 No strobe waits behind the head that a core reset left held
---------------------------------------------------------------

*reset_core* (run 6): ``ERROR cycle 62657: STATUS STROBE_WAITED is 0,
expected 1``. The test's third print starts while the head holds back the
first word of a cut line (``head_stall(3000)``, in core cycles, not scaled),
and expects the held head to make the first line long enough for a strobe
to wait. At two lanes the lines come ``steady_period()`` = 2,272 cycles
apart (1,177 at four lanes). The scoreboard placed the starts of lines 0
to 17 of that print exactly 2,272 cycles apart (windows of 5 to 24 cycles),
so no strobe waited; at four lanes line 1 started 2,671 cycles after line 0
and the strobes after it waited. STATUS agrees with what the ports showed,
and the scoreboard found no other fault. The condition that the test
expects did not arise.

3.4 The raster ends its lines before the print ends
---------------------------------------------------

*raster_end* (run 10): ``ERROR cycle 109179: the raster took every line
before the print ended``. The test relies on three held raster lines (768
cycles) outlasting the print's last line. A two-lane line takes about twice
as long, so the raster had taken all three before the print ended, and the
test's check, raster_ready falling with the print's end while lines are
still being taken, went unchecked. This is a condition of the stimulus, not
a design fault that the bench reports.

4. Checks on the set-up
=======================

* The same target at ``nde_tb`` (four lanes) passes all 12 runs with sign-off's
  figures: line_cycles 529, fifo_peak 280, raster_cycles 511,
  latency_cycles 12. Sign-off's command of ``make bench`` (with ``-j 4``)
  gave 17 of 17 items with the same figures at 988c2dd, the branch's base
  (37 s), and at b997a28 (40 s); this branch touches no RTL, testbench or
  model. The
  workload's log matches sign-off's Verilator log line for line, save one
  cycle in the last note.
* A copy of ``rtl/nde_top.sv`` with the default of LANES at 2, in
  ``build/`` only and not committed, built with sign-off's Verilator command,
  gave the same 9 of 12 and the same errors; only flag_meets_strobe's cycles
  are 7 earlier (89346 in place of 89353).
* Each two-lane run, repeated, gives the same log.

5. Not checked at two lanes
===========================

* The line bound of 576 cycles: the bench applies it only at four lanes
  (workload, and head_stall with pauses up to the allowance of 12 head
  cycles), and the specification gives no two-lane bound.
* The interpolator's steps (3.2) and raster_ready at a print's end (3.4).
* Mutants, coverage and gate simulation; the sky130 reference at two lanes;
  synthesis and layout. The design review keeps LANES at 4 (finding on the
  line bound), so the two-lane design has no netlist.

Section 6 gives the bench after its scaling, on the RTL of release 2.1.

6. Release 2.1 with the scaled bench
====================================

The testbench was unlocked for release 2.1 and now takes its latency bounds
and the timing of its stimulus from the lane count that the ID register
reports. The release's RTL cuts the flag access's hold of the line start
from 4 cycles to 3, which brings the flag case to 16 cycles at two lanes.
Each change below was seen to fail once on a bad input.

=========================  ==============================================  ===============================================
Case                       Change in the bench                             Seen to fail on
=========================  ==============================================  ===============================================
latency                    LATENCY at most 12 at four lanes, 13 at two     a gather copy with one more head-word stage:
                                                                           ``LATENCY 13 over 12`` (four lanes),
                                                                           ``LATENCY 14 over 13`` (two lanes)
flag_meets_strobe          line start held at most 3 cycles, first head    the 2.0 RTL: ``line 8 started 4 cycles after
                           word at most 15 cycles after the strobe at      its strobe, over 3`` at both lane counts,
                           four lanes and 16 at two                        ``17 cycles after its strobe, over 16`` (two
                                                                           lanes) and ``16 ..., over 15`` (four)
strobe_steps               3 x 256 + 1 cycles a tick per lane pair (769    the unscaled stimulus, section 3.2
                           and 1,537), so no strobe comes during a line
reset_core                 stall of 3,000 cycles per lane pair, the reset  the reset without the wait: ``no head line left
                           taken once line 3's first word is held at the   open by the core reset``
                           head port, and a check that a line is left
                           open by it
raster_end                 raster released about 460 cycles before the     a release 100,000 cycles late: ``the raster took
                           last line ends (word 50 at four lanes, 281 at   no held word before the print ended``
                           two), and a check that a held word was taken
flags                      accesses after a line at 650 to 900 cycles per  not judged by a check of its own (section 7)
                           lane pair after the tick
reset_full                 the write pending through the reset served      the 2.0 RTL at four lanes: ``register write
                           within 16 register cycles of the clear's end,   acknowledged 707 cycles after a core reset,
                           and the encoder started after the longest       later than the clear``
                           flush
=========================  ==============================================  ===============================================

The register rules of release 2.1 (ID version 4, STATUS bit 3 and the
register access bound after a core reset, which is the clear alone) are
followed by the bench and model as well. The 2.0 RTL fails that bound with
``access to 014 took 21 register cycles``.

The following table gives ``make bench-two-lanes`` before the scaling
(release 2.0) and after it (release 2.1, merged at c0e826e).

======================  ===========================  ===========================
Figure                  Before (2.0, locked bench)   After (2.1, scaled bench)
======================  ===========================  ===========================
Runs passed, two lanes  9 of 12                      12 of 12 (23 s)
Runs passed, four       12 of 12                     12 of 12 (19 s)
lanes (``nde_tb``)
latency_cycles          13 (two), 12 (four)          13 (two), 12 (four)
Flag case, strobe to    17 (two), 16 (four)          16 (two), 15 (four)
first head word
line_cycles             1,039 (two), 529 (four)      1,039 (two), 529 (four)
fifo_peak               44 of 64, 280 of 320         44 of 64, 280 of 320
raster_cycles           351 (two), 511 (four)        351 (two), 511 (four)
======================  ===========================  ===========================

Sign-off's bench (``make bench``, four lanes) gave 17 of 17 items in 46 s
with ``bench_line_cycles=529 bench_fifo_peak=280 bench_raster_cycles=511
bench_latency_cycles=12``. It noted that the runs took 55 s in all, over
the 40 s that keeps mutants and gate simulation quick. A second run took
54 s at a load average of 18 to 26 on the 15 cores. At four lanes each of
the 12 runs ends in the same core cycle as the locked bench's run on the
2.0 RTL (130,602 for the reset run), so the time over 40 s is most likely
the machine's load. It was not measured on an idle machine.

The two-lane design was synthesized once (``make synth-two-lanes``) with the
script and constraints of ``make synth``. It is not laid out. The following
table gives the synthesis report beside the four-lane design of the same
commit.

=======================  ==========  =========
Item                     Two lanes   Four lanes
=======================  ==========  =========
Cells                    23,812      30,409
Cells without ties       23,810      30,407
SRAM macros              10          10
Registers                5,509       7,900
Clock gates              428         680
=======================  ==========  =========

Scan flops are swapped in after the floorplan, so the synthesis report has
no scan cells to split off.

7. Not checked
==============

* The line bound of 576 cycles is applied at four lanes only.
* reset_full cannot make the flush outlast the clear at two lanes, because
  64 entries flush in about 160 cycles. The START held for the flush is
  exercised at four lanes only.
* The flags change has no check of its own that the late accesses fall
  between lines. With the scaling, seven of the eight such flag writes of
  the run were served at once at two lanes, against four before.
* Mutants, coverage, gate simulation and the sky130 reference at two lanes,
  and layout of the two-lane design.
