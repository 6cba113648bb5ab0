.. ===========================================================================
.. release21_function.rst : testbench and model of release 2.1
.. ===========================================================================

===========================================
Release 2.1 Function: Testbench and Model
===========================================

1. Summary
==========

Release 2.1 changes two rules of release 2.0 (specification 1, 2.8, 2.9,
3.5, 3.7 and 3.8, interface 5). After a core reset the register port opens
when the error-row clear ends and no longer waits for the head FIFO's flush.
A START written while the flush runs is acknowledged and held until the
flush ends, with STATUS bit 3 (FLUSH) high. A flag access now holds a line
start at most 3 cycles behind its strobe, where release 2.0 allowed 4.

The testbench (tb/) and model (model/) were unlocked for this release and
are locked again after it. Against release 2.0's testbench, which is that
of commit 5461404, they follow the new rules, scale their stimulus and
latency bounds with the lane count, and add thirteen tests. Eleven cover the
reset rules and the first access after each reset, and two catch survivors
of the sky130 mutant draw. No check of release 2.0 was weakened. One check
was replaced because its rule changed (reset_full's wait for the flush,
section 2.3). Every other bound that changed was tightened, applies to two
lanes alone, or follows a register bit that the release defines. The bench
accepts raster_ready for line 0 while a START is held, a window that
release 2.0 did not have (section 2.2).

The results on release 2.1's RTL are given in the following table. Every
run was made at commit 0bf3c4c, whose tb/, model/, designs/ and rtl/ are
those of the release. The sign-off runs used the command of their make
target with ``-j 4`` added, and synthesis ran with 4 threads. A bench's
time is that of sign-off's bench check, with the runs' own total in
parentheses. The times were taken with other work on the machine.

==================  ======================================  ==================================  ==================
Run                 Command                                 Result                              Time
==================  ======================================  ==================================  ==================
IHP bench           make bench                              17 of 17 items, 12 runs             51 s (runs 57 s)
sky130 bench        make bench-sky130                       17 of 17 items, 12 runs             73 s (runs 111 s)
Two lanes           make bench-two-lanes                    12 of 12 runs                       21 s
IHP mutants         make mutants                            30 of 30 caught, control 20 of 20   458 s
sky130 mutants      signoff run signoff/nde_sky130.toml     29 of 30 caught (survivor 10),      765 s
                    --only mutants,coverage                 control 20 of 20
Two-lane synthesis  make synth-two-lanes THREADS=4          23,812 cells with the 10 SRAMs,     55 s
                                                            5,509 registers
==================  ======================================  ==================================  ==================

2. Changes Against Release 2.0
==============================

The hunks of ``git diff 5461404 0bf3c4c -- tb model designs Makefile .ci``
are listed below by their lines at 0bf3c4c. "Check added" is a new failure
condition, "bound" a changed limit of an existing check, "stimulus" a
change to what the bench drives, and "framework" bench state that judges
nothing by itself.

2.1 Model and Testbench Top
---------------------------

The model and the testbench top changed in the following hunks.
tb/nde_scoreboard.sv is unchanged.

======================  ==========================================  ===========  ===============================
File, lines             Change                                      Effect       Reason
======================  ==========================================  ===========  ===============================
nde_model.sv 41         ID_UPPER 0x4E44_0300 becomes 0x4E44_0400,   expected     Release 2.1's ID version
                        so every ID read that the bench checks      value
                        expects version 4 (0x4E440404 at four
                        lanes, 0x4E440402 at two)
nde_model.sv 49         STATUS_FLUSH, bit 3                         new name     STATUS bit 3 is defined in
                                                                                 release 2.1
nde_tb.sv 69, 87-90     Each head_clk branch is gated by            stimulus     A flush that outlasts the clear
                        head_clock_on, so the bench can stop                     at either lane count and any
                        head_clk low and restart it on its own                   head clock
                        phase grid
======================  ==========================================  ===========  ===============================

2.2 Shared Testbench Code
-------------------------

The code that every test uses (tb/nde_bench.sv) changed in the following
hunks.

=================  ==========================================  ============  ==================================
Lines              Change                                      Effect        Reason
=================  ==========================================  ============  ==================================
18-20              FLAG_HOLD = 3, the cycles by which a flag   bound         Release 2.1 cuts the hold from 4
                   access may hold a line start                              cycles to 3
42, 108, 450, 477  The time of the last head edge, and one     stimulus      read_pointer. Every existing stall
                   head edge that takes a word inside a stall                is unchanged
                   (stall_step, off unless a test sets it)
162-169            State of the flush: head_clk on or          framework     Used by the held START and the new
                   stopped, a core reset not yet taken by the                tests
                   head side, the head cycle of the last core
                   reset, ticks held
199                Periodic encoder ticks are suppressed       stimulus      The design tracks the encoder only
                   while ticks_held is set. tick_extra and                   once a held START acts
                   tick_early still fire
242-247            The first cycle of each core reset is       framework     Register writes made before
                   marked. With head_clk stopped the                         head_clk restarts must meet a
                   scoreboard takes the reset at once                        scoreboard that has been reset
278-282            raster_ready for line 0 is accepted while   window not    The START acts a few cycles before
                   a START is held and the model's print has   judged        a STATUS read shows FLUSH low.
                   not begun                                                 That window was judged against the
                                                                             previous print's length (section
                                                                             6)
364-370            latency_budget() gives 12 cycles at four    bound         At two lanes the head word waits a
                   lanes and 13 at two                                       cycle for the pair's second
                                                                             segment (spec 3.5). Four lanes are
                                                                             unchanged
384-392            ports_closed_until() is the reset plus 2 +  bound,        The ports no longer wait for the
                   512 cycles, the clear alone. It was the     tighter       flush (interface 5)
                   longer of the clear and a full FIFO's
                   flush (720 cycles at four lanes and 7.692
                   ns). The new flush_may_run() holds for
                   depth + 20 head cycles after a core reset,
                   counted again from a head reset
488-494            A head reset ends a zero-word completion    framework     The head side's word count
                   in progress, counts the flush again and                   restarts at a head reset
                   clears a core reset not yet taken
520-529            The head side takes a core reset shorter    framework     Such resets were not taken before
                   than four head cycles, or one during a
                   head_clk stop, at its first head edge
                   after it
650-689            A request pending while the ports are       check added   It was not timed before. The bound
                   closed must be acknowledged within 16                     of 16 register cycles with the
                   register cycles of the clear's end                        ports open is unchanged
781                STATUS unused-bit mask 0x0F07 becomes       bound         Bit 3 is now defined
                   0x0F0F
846-847            FLUSH must be 0 in every STATUS read of a   check added   Only a core reset's flush sets
                   print from 4 cycles after its START                       FLUSH, a head reset alone never
                                                                             does
891                reset_all clears the flush count            framework     A power-up reset of both sides has
                                                                             no flush
946-951            begin_print writes a held START             stimulus      Release 2.1's held START.
                   (start_held, start_release) while the                     reset_full and reset_restart take
                   flush may run and the head side is out of                 this path
                   reset
1008               FLUSH must be 0 after a print's last line   check added   As above
=================  ==========================================  ============  ==================================

2.3 Existing Tests
------------------

The existing tests changed in the following hunks. reset_core,
reset_restart and drain_reset have no other edits, but their accesses
after a core reset are now timed by the clear-alone bound, and
reset_restart's START is held.

======================  ==========================================  ============  ==============================
Test, lines             Change                                      Effect        Reason
======================  ==========================================  ============  ==============================
latency 1139            LATENCY with no bank contention at most     bound         Two lanes
                        latency_budget(), 12 at four lanes as
                        before and 13 at two
strobe_steps 1262       Encoder period of 3 x 256 + 1 cycles per    stimulus      At two lanes a strobe came
                        lane pair (769 at four lanes as before,                   during a line, strobes waited
                        1,537 at two), lead-in of three periods                   and dropped, and the sub-cycle
                                                                                  steps went unjudged
flag_meets_strobe 1375  Line start held at most FLAG_HOLD (3, was   bound,        Release 2.1's hold of 3 cycles
                        4). First head word at most                 tighter
                        latency_budget() + 3 cycles after its
                        strobe (15 at four lanes, was 16, and 16
                        at two)
flags 1659              Case 3 waits 650 to 900 cycles per lane     stimulus      At two lanes the late accesses
                        pair after the tick                                       fell inside a line. The random
                                                                                  stream is unchanged, so four
                                                                                  lanes run exactly as before
reset_core 1759         Head stall of 3,000 cycles per lane pair.   stimulus,     At two lanes line 3 started
                        The reset waits (up to 4,000 head edges)    check added   only after the reset, so no
                        until line 3's first word is held at the                  line was cut and no strobe
                        port. A new check fails when no head line                 waited
                        is left open by the core reset
reset_full 1814         Release 2.0's check that the write pending  check         Release 2.1 opens the ports at
                        through the reset is acknowledged only      replaced,     the clear. The design tracks
                        after a full FIFO's flush could end is      stimulus      ticks only once the held START
                        replaced. The write must now be                           acts
                        acknowledged within 16 register cycles (50
                        ns) of the clear's end, 105 core cycles at
                        7.692 ns. The START is held, and the first
                        tick comes after the longest flush
late_end 2265           STATUS mask 0x0303 becomes 0x030B, so       check added   FLUSH defined
                        FLUSH must be 0
raster_end 2425         Held lines released about 460 cycles        stimulus,     At two lanes the raster took
                        before the last line ends (word 50 of it    check added   every held line before the
                        at four lanes, 281 at two). A note gives                  print ended, and the test's
                        where the raster stood, and a new check                   check went unjudged
                        fails when the raster took no held word
                        before the print ended
drain tests 2460        expect_drain_status requires FLUSH 0        check added   FLUSH defined
drain_reset 2599        STATUS bits 3 to 0 compared in the first    check added   FLUSH defined
                        access after the reset, where bits 2 to 0
                        were
drain_cancel 2702       The same after PRINT_LEN 0 meets the held   check added   FLUSH defined
                        START
======================  ==========================================  ============  ==============================

reset_full is the one check that was replaced. In release 2.0 the ports
stayed closed until a full FIFO's flush could end, so the test failed a
write acknowledged before then. In release 2.1 the ports open at the clear,
so the same write must now be served promptly, and the test fails one
acknowledged later than 16 register cycles after the clear. The held START
and the scoreboard's print of the cut line then check that no line is lost,
which was the point of the old check.

2.4 New Code
------------

The new tests and their common tasks are placed after the existing tests,
in the following blocks.

=============  ==================================================================================
Lines          Contents
=============  ==================================================================================
2718-2862      Common tasks of the flush tests: head_clk stop and start, the held START and its
               release, the model's print start, a print cut by a core reset with the FIFO full,
               a head_clk stop that makes a flush outlast the clear (two lanes or a fast head
               clock), an early print end after lines 0 and 1, and the wait for a cut line's
               completion
2863-3421      The eleven tests of the reset rules, and wait_flush_idle (section 3)
3422-3512      reset_register and the timing of a plain ID read
3513-3650      read_pointer and the FIFO_PEAK sample
3727-3739      Thirteen names added to the dispatch
=============  ==================================================================================

2.5 Runs, Makefile and CI
-------------------------

Both design descriptions (designs/nde.json and designs/nde_sky130.json)
still hold twelve runs, and both now run the same tests. The new tests are
appended to existing runs, as given in the following table. The workload
run is unchanged, because it gives the activity for power.

================================================================  ==============================
Run (both kits)                                                   Tests added
================================================================  ==============================
test=latency,strobe_steps,flag_meets_strobe +head_ns=2.5          flush_start_flag
test=encoder +head_ns=4                                           reset_first_access,
                                                                  flush_head_held
test=regs,drain_one,drain_pulse                                   flush_drain_reset,
                                                                  reset_register
test=flags,dead_spread,dead_banks                                 flush_start
test=reset_head,reset_drop,drain_cancel                           flush_head_reset
test=dead_edges,dead_rows                                         flush_release_write
test=clamp +head_ns=8                                             flush_clock_stop,
                                                                  flush_cancel,
                                                                  flush_start_again,
                                                                  read_pointer
test=head_stall,drain_start                                       flush_second_reset
================================================================  ==============================

The Makefile's bench-two-lanes target now fails when it finds no run. An
empty run list, a missing design file or a missing jq gave
``0 of 0 runs passed`` and exit 0 before, and exit 2 now. The target's
comment was shortened, ``make synth-two-lanes`` synthesizes the two-lane
design for its cell count, and ``make ci`` runs bench-two-lanes. .ci/run
installs and checks jq as it does patch.

3. New Tests on Release 2.0's RTL
=================================

Each new test and the first message with which it failed on release 2.0's
RTL are given in the following table. The run was sign-off's bench
(``signoff run signoff/nde.toml --only bench -j 4``) on a copy of 0bf3c4c
outside the repository, whose rtl/ was replaced by that of 5461404. Nine of
its twelve runs failed (8 of 17 items passed), and the workload, late_end
and overrun runs passed. Cycles are those of each run's own log.

====================  ============  ======================================================================
Test                  Run           First message on release 2.0's RTL (cycle)
====================  ============  ======================================================================
flush_clock_stop      clamp         ``STATUS 00000000 in the first access after a core reset with head_clk
                                    stopped, expected FLUSH alone in bits 3 to 0`` (42746)
flush_start           flags         ``access to 00c acknowledged 32 register cycles after the error-row
                                    clear`` (106033), then ``START after a full FIFO's core reset not held
                                    for the flush`` (106143)
flush_start_flag      latency       ``access to 00c acknowledged 28 register cycles after the error-row
                                    clear`` (70815), then ``START after a full FIFO's core reset not held
                                    for the flush`` (70925)
flush_second_reset    head_stall    ``no acknowledge for a write of 00c`` (102640). Release 2.0 keeps the
                                    port closed while head_clk is stopped, so the test ends there
flush_head_reset      reset_head    ``access to 00c acknowledged 54 register cycles after the error-row
                                    clear`` (102412), then ``START after a full FIFO's core reset not held
                                    for the flush`` (102516)
flush_drain_reset     regs          ``access to 01c acknowledged 28 register cycles after the error-row
                                    clear`` (139295), then ``STATUS 00000000 in the first access after a
                                    core reset in the drain, expected FLUSH alone in bits 3 to 0``
                                    (139308)
reset_first_access    encoder       passes. Release 2.0 serves a write in the register side's first cycle
                                    out of reset, and a line started just after the head release window,
                                    as release 2.1 does
flush_cancel          clamp         ``no acknowledge for a write of 00c`` (55753), then ``START with
                                    head_clk stopped not held for the flush`` (81787) and ``412 head words
                                    after a cancelled START`` (110278)
flush_release_write   dead_edges    ``no acknowledge for a write of 00c`` (145399), then ``START with
                                    head_clk stopped not held for the flush`` (171432)
flush_start_again     clamp         ``STATUS 00000000 after a second START held for the flush, expected
                                    FLUSH and BUSY`` (195360)
flush_head_held       encoder       ``STATUS 00000000 after a core reset with the head side in reset,
                                    expected FLUSH alone in bits 3 to 0`` (37163)
reset_register        regs          passes on IHP. On sky130 mutant 14: ``read held through reg_rst_n
                                    acknowledged at edge 5 after the release, before 6``
read_pointer          clamp         not reached, because the run's watchdog ended it in flush_start_again
                                    (650026). On sky130 mutant 15: ``a word taken at edge 1 of the
                                    FIFO_PEAK clear was counted, one at edge 1 was not``
====================  ============  ======================================================================

Release 2.0 kept the ports closed until a full FIFO's flush could end and
had no FLUSH bit, so most tests fail first on the access bound after the
clear or on STATUS bit 3. With head_clk stopped, release 2.0's port never
opens, and the tests that stop it fail on the first access after the
reset. reset_first_access covers the requirement's access in the first
cycle after each reset, which release 2.0 already met.

The checks that changed in existing tests failed on the same run as given
in the following table.

====================  ============  ======================================================================
Test                  Run           Message on release 2.0's RTL (cycle)
====================  ============  ======================================================================
regs                  regs          ``read of 000: expected 4e440404, seen 4e440304`` (696)
flag_meets_strobe     latency       ``line 8 started 4 cycles after its strobe, over 3`` and ``line 8:
                                    first head word written 16 cycles after its strobe, over 15`` (54278)
reset_core            reset_core    ``access to 014 took 22 register cycles`` (13385)
reset_full            reset_core    ``access to 00c acknowledged 29 register cycles after the error-row
                                    clear`` (61526), then ``register write acknowledged 707 cycles after a
                                    core reset, later than the clear`` (61539)
====================  ============  ======================================================================

The checks that FLUSH stays low during and after a print cannot fail on
release 2.0's RTL, which has no FLUSH bit. They were seen to fail on two
copies of release 2.1's RTL, made outside the repository, whose STATUS
bit 3 reads ``flush_wait || line_active`` and a constant 1. The first
failed the regs and head_stall runs with ``STATUS read at 14321: FLUSH high
during a print``. The second failed all twelve runs, among them with
``STATUS 00000008 after the print's last line``, ``register 01c: expected
00000000, seen 00000408 (mask 0000030b)`` in late_end, ``STATUS 00000008 in
the first access after a core reset`` in drain_reset and ``STATUS 0000030d
with START held, expected BUSY 1 and DRAIN 1`` in the drain tests.

4. Results on Release 2.1's RTL
===============================

The figures that the release changed are given in the following table,
beside those of release 2.0's testbench on release 2.0's RTL, which are
taken from runs/speed130_function.rst and runs/two_lanes.rst. The release
2.1 figures are those of the runs of section 1 at 0bf3c4c.

==================================  ==============================  ==============================
Figure                              Release 2.0                     Release 2.1
==================================  ==============================  ==============================
latency_cycles, four lanes          12 (bound 12)                   12 (bound 12)
latency_cycles, two lanes           13 (bound 12, failed)           13 (bound 13)
Flag case, line start held          4 cycles (bound 4)              3 cycles (bound 3)
Flag case, strobe to first word     16 four lanes, 17 two (bound    15 four lanes, 16 two (bounds
                                    16)                             15 and 16)
Flag case after the flush           not tested                      held 3, first word 15 four
                                                                    lanes and 16 two
line_cycles (bound 576)             529                             529
fifo_peak, IHP (of 320)             280                             280
raster_cycles                       511                             511
Two-lane runs passed                9 of 12                         12 of 12
IHP bench, the runs in all          47 s (CI run of 53047bc)        57 s
==================================  ==============================  ==============================

In flush_release_write the held START acted when PRINT_LEN 0 was captured
20 core cycles after head_clk restarted, after five writes that cancelled
it (``PRINT_LEN 0 captured 20 cycles after head_clk restarted: START acted,
5 earlier writes cancelled it``). At two lanes it acted at 19 cycles after
four cancels, and on sky130 at 13 cycles after 13 cancels. The new tests
add simulated time, and the four of flush_cancel, flush_release_write,
flush_start_again and flush_head_held alone added about 44,000 core
cycles when they were written (commit 6864fa8).
The sky130 runs took 111 s in all, against 96 s at cb9b236, before they
held the flush tests.

5. Mutants and Coverage
=======================

Mutants and coverage on both kits are given in the following table. The
release 2.1 rows are the runs of section 1, and the release 2.0 rows come
from runs/speed130_function.rst and runs/sky130_mutants.rst.

================  ========================  ========================  ==============  ============  ==========
Kit               Commit                    All                       Control         Lines         Branches
================  ========================  ========================  ==============  ============  ==========
IHP               e6ff475 (release 2.0)     30 of 30                  20 of 20        99.27%        97.70%
IHP               0bf3c4c                   30 of 30                  20 of 20        99.27%        97.70%
sky130            5461404 (release 2.0)     27 of 30 (10, 14, 15)     20 of 20        99.27%        97.70%
sky130            0bf3c4c                   29 of 30 (10)             20 of 20        99.27%        97.70%
================  ========================  ========================  ==============  ============  ==========

The new tests leave coverage at 1,094 of 1,102 lines and 509 of 521
branches on both kits. On sky130, reset_register catches mutant 14 in the
regs run and read_pointer catches 15 in the clamp run. Survivor 10, an
inverted clock at the gate of head FIFO entry 238, loads the same word half
a cycle early and shows at no port. It needs a structural check of the
gate's clock pin on the netlist, or static timing, where the entry's path
becomes a half-cycle path (runs/sky130_mutants.rst, section 3).

The two-lane design was synthesized again with the script and constraints
of ``make synth``. It gave 23,812 cells, the ten SRAMs among them, and
5,509 registers, the same as at dab634e. It is not laid out, so it has no
timing result.

6. Not Checked
==============

The following were not checked, or are checked only in part.

* The cycle in which a held START acts is written only with PRINT_LEN 0
  (flush_release_write). A non-zero PRINT_LEN or a LINE_PITCH written in
  that cycle is not checked, nor is LINE_PITCH written during the hold.
* flush_release_write steps the write one core cycle at a time against the
  head_clk restart. It lands on the act cycle at 60 MHz at both lane
  counts and on sky130, and a copy of the RTL that ignores the write in
  that cycle fails it, but landing is not shown for every clock ratio.
* The bench sees FLUSH only through STATUS reads, so the cycle in which a
  held START acts after FLUSH falls is not measured. raster_ready for line
  0 is not judged between the held START's write and the model's print
  start (section 2.2).
* The "did not hold" check of flush_start_flag depends on its own tick,
  placed two cycles after the FLAGS write's capture. With the tick 40
  cycles later it did not fail, because the test reads LATENCY before the
  line starts.
* A core reset during a head reset is not taken by the bench's head-side
  handling. flush_head_held takes it by hand, and any later test with that
  overlap must do the same.
* The 576-cycle line bound is applied at four lanes only, since the
  specification gives no two-lane bound. reset_full cannot make a full
  FIFO's flush outlast the clear at two lanes (64 words in about 160
  cycles), so there the held START is reached only by stopping head_clk.
  The flags stimulus at two lanes has no check of its own.
* Sky130 mutant 10 survives (section 5).
* The IHP bench's runs take 57 s and the sky130 bench's 111 s, over the 40 s
  that keeps gate simulation and mutants quick.
* Not run: gate-level simulation of any netlist with the new tests,
  mutants and coverage at two lanes, and sky130 mutants with another seed.
  read_pointer was not reached on release 2.0's RTL.
