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

The target is not in CI, since it fails. It takes about 15 s.
