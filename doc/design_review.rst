.. ===========================================================================
.. design_review.rst : review of the architecture plan
.. ===========================================================================

==================================
Nozzle Data Engine Design Review
==================================

1. Review
=========

The architecture plan was reviewed against the customer's requirements before
design work started, by reviewers who had no part in writing it and who had
only the requirements and the plan. They worked concrete cases through the
plan step by step and recomputed its budgets, and every finding below comes
with the case that shows it. The specification was then changed, and the
references in the table point to the sections that now hold each fix.

2. Findings
===========

The twelve findings are given in the following table, each with the severity
that the review gave it. Section references are to the specification (spec),
the interface specification (interface) and the integration notes
(integration).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The core side has written 300 words and the head side has sent 100.
       A core reset alone clears the write pointer, so the head side sees
       412 words waiting and sends stale ones. A head reset alone leaves the
       core side seeing 300 words in 256 entries, and the FIFO never reads
       as full.
     - High
     - Either reset, synchronized into the other domain, resets the whole
       head FIFO. head_valid stays low until both sides are out of reset. A
       core reset ends the head line at once, and a head reset makes the
       core side discard the rest of its line (interface 5).
     - reset_core, reset_head
   * - 2
     - The raster port has no framing bit. A core reset after word 100 of a
       line, with the image pipeline still sending, stores word 100 as word
       0 and shifts every later line by 800 pixels.
     - High
     - The image pipeline runs on clk and is reset by rst_n, and both start
       at a line boundary after rst_n (interface 2.1, integration 4).
     - reset_core
   * - 3
     - Solid 255 with drop levels 0, 80, 160 and 240 leaves 15 units on
       every nozzle of every line that cannot be printed. The stored down error leaves
       its field after about 75 lines and wraps. A dead nozzle at a segment
       edge does the same in about 100 lines.
     - High
     - The down error is clamped to -255 to 255 at write-back, outside the
       diffusion loop, in the RTL and the reference model alike (spec 2.5,
       3.6).
     - clamp, dead_edges
   * - 4
     - With nozzles 510 and 511 dead, 382 of the 510 units that the pair
       hands on land on dead nozzles.
     - Medium
     - Each share goes to the nearest live nozzle within two positions on
       its side inside the segment, or else to the other side. A longer dead
       run loses its density (spec 2.4).
     - dead_edges
   * - 5
     - A flag write reads word 1 while the lanes are idle, and a strobe
       arrives a cycle later. The lanes read the old flag and write it back,
       so the acknowledged write is lost. A stalled head side, or
       back-to-back lines with two lanes, also keeps the lanes busy, and a
       flag access then waits without limit and blocks every other register
       access.
     - Medium
     - The error row has one owner at a time. A flag access starts only
       with no line in progress and no strobe waiting, one that is pending
       at a line end is served before the next line starts, and a line start
       waits for an access in flight (at most 3 cycles). After 2,434 cycles
       an access is acknowledged without effect and sets FLAG_TIMEOUT
       (spec 2.8, 4, interface 4.1).
     - flags, head_stall
   * - 6
     - With delays 0, 4, 8 and 12, the rows read slot (E + 1) mod 16 after
       the last raster line E, and that slot still holds line E - 15 with
       its complete flag set. A line that is still incomplete a period later
       is read half written.
     - Medium
     - A slot's complete flag is cleared at the line start that hands the
       slot to the raster. An incomplete line is blank and counted once in
       LATE_COUNT. PRINT_LEN ends the print after P + 14 line starts, and
       the lines after the last one are blank and not counted (spec 2.1,
       2.2).
     - late_end
   * - 7
     - A row with delay 7 reads four words a group from the bank that the
       raster writes. Reads have priority, so the raster gets half of that
       bank and its 256 words take 512 cycles.
     - Medium
     - 256 cycles a line is the image pipeline's sending rate. raster_ready
       may stretch a line to 512 cycles, which still ends well within the
       1,217-cycle line period (spec 3.3, interface 2.1, 4.2).
     - workload, with a delay-7 row and the raster's longest line time
       printed
   * - 8
     - A chip drop of 10 mV above a block that uses its whole 32 mV leaves
       cells 3.9% below the supply.
     - Medium
     - No change. The block is one level and the 3% is its own limit,
       measured from the crossings of the chip's TopMetal2 straps with the
       block's TopMetal1 stripes. The drop above those points is the chip's
       budget, and the assumed strap pitch is stated (spec 7.4,
       integration 6).
     - sign-off ir check, fed at the crossings only
   * - 9
     - With double-buffered staging, the bank that serves two lines idles
       one cycle in every group. The 64 cycles lost exceed the 44 cycles of
       scheduling loss in the 576-cycle line bound.
     - Medium
     - Each lane's staging holds three groups, and the gather requests two
       groups ahead of the lanes (spec 3.3).
     - workload, with line_cycles at most 576
   * - 10
     - The fastest line writes 512 words in 512 core cycles while the head
       side drains 267, so the head FIFO peaks at about 250 of 256 entries,
       not at the 212 derived from the slowest line.
     - Low
     - The depth follows from the fastest line and from LANES (256 entries
       with four lanes, 16 with two). The head side's pause allowance of
       about 12 head cycles a line is stated, and fifo_hold leaves room for
       the lanes' skid (spec 3.7, 6, interface 2.4).
     - workload, with the FIFO high-water mark, and head_stall
   * - 11
     - Strobe N arrives while line N - 1 runs over its period. A raster that
       counted arrived strobes would overwrite slot (N + 1) mod 16, which
       the delay-14 row of the running line still reads.
     - Low
     - The raster's one-line lead, the slot hand-over and every register
       snapshot follow the line start, never the arrival of the strobe
       (spec 2.2, 2.8).
     - overrun
   * - 12
     - The plan's outline of 2,880 by 1,800 um, with its cell and macro
       areas, gives 51.1% utilization.
     - Low
     - 52% needs about 2,855 by 1,784 um. The exact outline is computed at
       RTL freeze from the cell area of the first full pass (spec 7.1).
     - utilization check

3. Changes to the physical plan
===============================

The floorplan and grid changes of the first layout runs (a spine of about
366 um, the row gap for the well rule, no core Metal5 stripes, closed
vertical routing beside the bank rows, and the placed cell count) were
reviewed in the same way, by a reviewer who had no part in them and worked
cases from the requirements and the specification. The findings are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 13
     - The row pieces between the two error-row macros, 21.55 um wide from
       y = 1,538 um up, lie between TopMetal1 stripes of the 75.6 um pitch,
       so their rails could float under the clk and rst_n input buffers.
     - Medium
     - No change to the first pass, whose grid check found every supply
       pin connected (run r06). The floorplan script now removes the row
       pieces in the gap, which carries only wires.
     - sign-off grid check
   * - 14
     - The specification gave the back-to-back row gap as 5.58 um, but the
       rows snap to 5.22 um.
     - Low
     - Text corrected: at least 1.8 um of p-well, 5.22 um on the row grid
       (spec 7.2).
     - sign-off drc check
   * - 15
     - Section 7.1 sized the outline from 0.75 mm2 of cells while the
       floorplan used 0.69 mm2.
     - Low
     - Section 7.1 now gives the trial figure, the routed cell area of the
       first pass and the outline for 52% at RTL freeze.
     - utilization check
   * - 16
     - A block that takes the whole 3% of static drop leaves none to the
       chip's straps and package, whose drop adds to it.
     - Low
     - The 3% is split: 1.5% for the block from the TopMetal2 crossings,
       1.5% for the chip (spec 7.4, integration 6). This replaces the
       decision of finding 8.
     - sign-off ir check, with a goal of 1.5% on its figure
   * - 17
     - The placed block has about 39,600 cells against about 31,000 in the
       requirements, 2,170 of them tie cells, one per tied SRAM pin, where
       the fanout limit of 8 would allow about 272.
     - Low
     - LANES stays 4, because the specification's line bound of 576 cycles
       fails with two lanes (about 1,040 cycles). Sharing the tie cells was
       tried, and the layout tool's repair gives each macro pin its own tie
       cell again, so they stay.
     - workload, run record r01

4. Cases from a second review of the plan
==========================================

A second review of the plan against the requirements worked four further
cases through it. Each was then made into a directed test or assertion and
run on the design as it stood, and each failed there. The cases are given in
the following table. Finding 13 is closed in the same change: the row pieces
between the error-row macros are removed by the floorplan script.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 18
     - Delays 0, 4, 8 and 12, nozzle 100 (row 0) dead, and a rule one raster
       line thick on line 200. At line start 200 the pixel of nozzle 100 is
       split between nozzles 99 and 101, which print lines 188 and 196 at
       that moment. Stray dots appear 12 and 4 lines from the rule, and its
       gap is not filled. The model took the same rule, and runs with equal
       delays or flat tones could not show it.
     - High
     - Each target takes the dead nozzle's pixel from the line that it
       prints, so the two shares of a pixel add up over the two targets'
       line starts (spec 2.4). The staging keeps the whole word of each
       row's line, and each lane keeps one window for each line (spec 3.3).
       Line time and FIFO peak are unchanged. Synthesis grows from 28,301
       to 35,023 cells, so the outline and the gather's placement region
       grow with it (spec 7.1). That layout does not yet route (run r10).
     - dead_rows, with delays 0, 4, 8 and 12, which also checks the line
       start of every drop near a dead nozzle
   * - 19
     - The head side stalls during line 100 for more than two line periods.
       Strobe 101 waits and strobe 102 is dropped. Numbered by line starts,
       the line of strobe 103 becomes line 102, so this channel prints every
       later line one line out of register with the other three. Numbered by
       strobes alone, slot 7 is not handed over at the missing line start
       102, and its flag for line 87 prints that line as line 103 in the row
       with delay 0.
     - High
     - Every strobe of a print takes the next line number on arrival, and a
       dropped strobe's number is skipped. The line start of N hands over
       the slots of lines Q + 2 to N + 1 after the previous line start Q,
       all sixteen from a range of 16 on. The print ends once number P + 13
       is taken and no line is in progress or waiting (spec 2.1, 2.2, 2.8,
       interface 4.3).
     - drop_strobe (run with overrun), with 2 and 18 strobes dropped in a
       row and number P + 13 dropped, and head_stall
   * - 20
     - The head has taken 200 words of a line when rst_n alone is asserted.
       The head FIFO was reset, so the line ended without head_last, and
       the head, which does not see rst_n, took the first 312 words of the
       next line as the rest of the old one.
     - High
     - The head side is no longer reset by rst_n. It counts the words of
       each line and completes a cut line with zero words up to word 511
       with head_last, so every line at the head port is 512 words
       (spec 3.7, interface 5). This replaces the fix of finding 1.
     - reset_core, latency, framing check on every head word
   * - 21
     - The FIFO is empty with both pointers at 100 and head_ready high. A
       core reset cleared the write pointer asynchronously, so several Gray
       bits changed at once while the head side sampled them, and head_valid
       fell at a time unrelated to head_clk.
     - High
     - The pointers are cleared only while both resets are asserted. A
       reset of one side alone empties the FIFO by a request and acknowledge
       handshake, and the core side writes through an input register that
       is off the core reset (spec 3.7).
     - Gray-step assertions, head port edge check in the testbench,
       reset_core, reset_head, latency

5. Review of the changed plan
=============================

The plan as changed for findings 18 to 21 was reviewed again by a reviewer
who had no part in the changes and had only the requirements and the
specification. The findings are given in the following table. Each that
applied to the RTL was made into a test first and seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 22
     - A flag access in flight delays the line start by 3 cycles, and the
       FIFO's new input register made the latency from the line start 14,
       so the first head word came 17 cycles after the strobe.
     - High
     - The gather's head-word register is taken off the core reset and does
       the input register's job, so the latency is 13 again (spec 3.5, 3.7).
     - latency, which now holds LATENCY to 13
   * - 23
     - Strobes dropped in a print's last lines end the print before the
       raster has taken its last lines, and the next START takes them as
       its first lines.
     - High
     - Settled in the specification for releases 1.1 and 1.0, not changed
       in their RTL: the controller restarts the image pipeline with a core
       reset after such a print (spec 2.1). Release 1.2 drains the untaken
       lines after the print's end and holds a START given meanwhile (spec
       2.10, interface 4.5).
     - drain_next, drain_start, drain_one and drain_reset (release 1.2)
   * - 24
     - A line that starts while a cut line is still completed with zero
       words, after a core reset, was discarded without notice.
     - High
     - The head side acknowledges the flush once the FIFO is empty and
       completes the cut line on its own, and new words wait behind it
       (spec 3.7, interface 5).
     - reset_core, a print started while the head holds the cut line
   * - 25
     - The flush request could be read as rising with rst_n, so that the
       last write crossed after the head side had counted the FIFO empty.
     - High
     - Wording only: the request rises from a two-flop view of the core
       reset, in the same edge that stops writing, and the head side's
       extra cycle covers the last write (spec 3.7).
     - Gray-step and no-write-in-flush assertions
   * - 26
     - A head reset shorter than the core side's answer let the head side
       take a word of the cut line as word 0.
     - Medium
     - The head side holds a pending flag from its own reset until it sees
       the request that answers it, and takes no word meanwhile (spec 3.7).
     - reset_head, a 5 ns head_rst_n glitch in mid-line
   * - 27
     - A raster line finished in the cycle of a line start could have its
       flag set and cleared at once.
     - Medium
     - None needed: the set uses the new line number, and the raster has
       taken only lines up to Q + 1, so the two never meet (spec 2.2).
     - overrun, drop_strobe
   * - 28
     - A pending flag access and a waiting strobe could block each other.
     - Medium
     - None needed in the RTL, which grants an access whenever no line is in
       progress. The interface wrongly named the waiting strobe (4.1).
     - flags
   * - 29
     - The words that may follow the hold were counted two ways, and the
       hold is reached on the fastest line.
     - Medium
     - One count, 8 entries with the input register gone, and the fastest
       line's hold stated (spec 3.7).
     - assertion that no write meets a full FIFO
   * - 30
     - LINE_COUNT saturates above P = 65,521, and line numbers need 17 bits.
     - Low
     - The sum rule holds below saturation, and the widths are stated
       (spec 2.2, interface 3).
     - none
   * - 31
     - What the head port receives after a core reset was not exact.
     - Low
     - Any run of the open line's own words from its start, then zero words
       (interface 5).
     - reset_core, the testbench's completion check

6. Review of the gather redesign
================================

The staging of whole words for finding 18 made a layout that does not route
(run r10). The gather was redesigned (spec 3.3): compensation moved to the
read return, the staging holds one entry a nozzle, and the flags come from a
ring filled by an error-row read that runs 32 positions ahead, with each down
error stored 32 words after its position. The changed plan was reviewed by a
reviewer who had no part in it and had only the requirements and the
specification. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 32
     - Position 0 dead, 1 live, 511 live. Block 0 reads the ring's slot of
       positions -6 to -1, which holds the flags of 506 to 511, and blocks
       63 and 64 read the next line's flags. Read as live, they give a dead
       edge nozzle a target outside the segment.
     - High
     - The RTL masks every position outside 0 to 511 as dead with pixel 0,
       and the specification now says so (spec 3.3).
     - dead_edges, which failed with the mask of either edge removed
   * - 33
     - A flag write at position 64 between lines, read as a ring update
       for every position, marks position 0 dead in the next line.
     - Medium
     - Only positions 0 to 31 update the ring, as the RTL does (spec 3.3,
       6).
     - workload, flags and dead_edges, which failed with the update taken
       for every position
   * - 34
     - A flag request and a strobe arrive in one cycle with no line in
       progress. The line start waited for the request to fall, four
       cycles after the access, and the first head word came 17 cycles
       after the strobe.
     - High
     - The line start waits for a request only until the access starts,
       and no longer for the acknowledge cycle, so it comes at most 4
       cycles after the strobe, and the latency from the line start is now
       12 (spec 2.8, 3.5, interface 4.1).
     - flag_meets_strobe, which failed with 17 cycles on the RTL before the
       fix
   * - 35
     - A flag access whose wait reaches 2,434 cycles in the cycle in which
       the line ends could be read as served or as timed out.
     - Low
     - Served, as the RTL does (spec 4, interface 4.1).
     - none
   * - 36
     - The hold threshold of the head FIFO was given as 8 free entries in
       one place and 9 in another.
     - Low
     - 8 free entries, a fill of 248 as the core side sees it (spec 6).
     - none

The reviewer found the ring's size, the end-of-line capture of the flags of
positions 0 to 31, the offset of the down errors, blank rows, equal delays,
the eight-step walk against the line bound and the raster's share, COMP_EN
and DIFF_EN, and two lanes to hold.

7. Review of the area and power recovery
========================================

The plan for release 1.1 recovers area and power with the function unchanged
and no target relaxed. It scales the flow's wire estimates and extracted
wires for each corner as sign-off does and lowers the repair margins, shares
the SRAMs' tie cells, keeps none of the placer's buffers, lets synthesis
infer clock gates for the 2,135 registers with an RTL enable on a free clock,
and sizes a smaller outline for the recovered area. The review worked its
cases on the layout of run r17 and on flow runs of the plan from r17's
netlist, and timed them in a session of its own with the kit's extraction
rules scaled as sign-off scales them. On r17 that session read the worst
hold slack, 0.131 ns, exactly as sign-off did. The findings are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 37
     - The shared tie cells are made ahead of the placed repair, which gives
       the SRAM pins their own cells again. On r17's floorplan the 2,168
       pins went onto 282 shared cells, and the repair then added 2,149 ties
       (RSZ-9912), so the placed layout had 2,432 ties against 2,170 in r17.
     - High
     - The shared nets are kept from repair once their pins are connected.
     - ties check of ``make place`` (587 ties, at most 8 loads, longest net
       88.9 um with the fixes of 37 and 38)
   * - 38
     - With the shared nets kept from repair, the ties check failed at
       placement (6 faults) and on the routed layout (30 faults) against its
       100 um bound. The tie-low cell of synthesis kept one register input
       600 um away once the scan stitch had removed the scan_out buffers
       beside it. The repair gave the constant inputs of registers 262 ties
       of eight loads with up to 555 um of wire. Sixteen shared SRAM nets of at
       most 78.7 um span routed in 101 to 140 um.
     - High
     - The constant inputs of cells are shared like the SRAM pins, the
       buffers and inverters that the placer put behind a tie are removed,
       and the wire bound follows the routed span (150 um for a span of
       80 um).
     - ties check of ``make place`` and ``make checks-final``
   * - 39
     - Keeping none of the placer's buffers saves little and crowds the
       routes. On r17's floorplan the routed cell area fell by 1.3%, from
       834,116 to 823,542 um2. The placer's buffers were 50,927 um2 (6.1%,
       not 10%), and repair added 20,797 um2 of slew buffers back, with
       4,258 um2 more clock tree and 4,621 um2 more logic. Placement
       overflow rose from 487 to 966 gcell edges and the global route's from
       492 to 550 (667 tracks over capacity against 155). The router left
       33,165 violations after its first repair pass against none in r17, and
       took 29 CPU minutes against 5. Setup after placement was -0.90 ns on 206
       endpoints, the core reset reached its registers through 28 slew
       buffers (-0.72 ns of recovery), and the repair at the global route
       ended at -0.655 ns.
     - Medium
     - The placer keeps its buffers. Nets of more than 64 sinks get fanout
       trees clustered by place instead of the placer's chains.
     - run record r20 (attempt 1 of the repair target)
   * - 40
     - The floorplan takes every micron of width that the outline loses out
       of the spine. An outline 2.8% smaller (sized for 780,000 um2 of
       cells) narrows the spine from 632.96 to 603.20 um and the lane band
       from 504 to 478 um. The plan's flow on that outline, with the cells
       that findings 37 to 39 leave (about 53%), had 1,615 gcell edges over
       capacity at placement and 1,036 after the tree, and stopped at its
       gate of 1,000. With the area measured under finding 39, the outline
       for 52% is only 0.4% smaller (5.352 mm2).
     - High
     - The outline is sized from a measured routed cell area only (813,600
       um2 in run r19), which makes it 1.2% smaller, and each outline is
       judged at the global route. The spine narrows from 632.96 to 619.52 um.
     - run r20: 64 gcell edges over capacity after the tree, within the
       plan's 100, and 52.11% by the utilization check
   * - 41
     - Clock gates inferred by synthesis stand outside the RTL, whose clock
       gates the requirements put behind wrappers. The sky130 reference then
       no longer has the same gating from the same RTL, and the port record
       misses the new clock cells. Timing moves too. On r17 the gates' clock
       pins arrive at a median of 1.398 ns against 1.806 ns at their
       registers (slow corner, sign-off's parasitics), so a gate's enable is
       checked about 0.4 ns before the D pin that it replaces. Of the 2,037
       enable registers on clk, 10 have under 0.5 ns of setup slack at
       sign-off (the interpolator products from 0.317 ns, lane 3's
       carry_store at 0.430 ns). The 77 on reg_clk include the held request
       words of a qualified crossing.
     - Medium
     - Kept in synthesis, with the RTL frozen. The enables stay in the RTL,
       each inferred gate becomes the kit's sg13g2_slgcp_1 with its test
       enable on scan_en as the wrappers' gates are, and the netlist is
       proved equal to the RTL. The reg_clk and head_clk registers, the held
       crossing words and enables of fewer than four bits keep their
       multiplexers. The sky130 reference infers gates on the same enables
       with sky130_fd_sc_hd__dlclkp_1 and the same four to eight bits, and
       the port record lists both kits' gates and gated registers. Moving
       the gates into the RTL stays open.
     - equivalence of the placed and routed netlists, sign-off's rtl,
       crossings and slack checks (run r20 and the release run), scan flush,
       ``make clock-gates`` (the same gated registers on both kits but the
       nine bits of u_headout.write_pointer), gate simulation of the sky130
       netlist in ``make signoff-reference``
   * - 42
     - The hold margin of 0.07 ns rests on the flow reading hold within
       0.013 ns of sign-off. On r17, with the flow's extraction scaled, the
       flow read hold up to 0.021 ns kinder over all 21,031 hold endpoints of
       the shift mode and 21,021 of the functional one (0.021 ns on reset
       removal, 0.018 ns on D pins, 0.015 ns on A_DIN), while the 200 worst
       agree within 0.005 ns. An end repaired to 0.07 ns can read 0.049 ns at
       sign-off.
     - Low
     - Hold margins of 0.075 ns behind the tree and in the ECO, with the
       measured figures in their comments.
     - slack check of sign-off in both modes
   * - 43
     - The hand-off SPEF stays nominal, and the chip's flat timing reads it
       at every corner. On r17 the nominal SPEF read the block's worst setup
       path at +0.325 ns where sign-off read +0.082 ns, and single endpoints
       up to 0.64 ns early.
     - Medium
     - The slow and fast SPEF files are handed over with the capacitance
       scales of 1.12 and 0.88 in their C_UNIT, and the integration notes
       (8.2) say so.
     - ``make views`` (the files' C_UNIT lines were read, no check holds
       them)
   * - 44
     - The latency check still times a placed or clock-tree DEF on the
       platform's unscaled estimates, while the clock-tree stage now scales
       them by 1.12. On a routed DEF it extracts after the estimate script
       has set Via1 to 2 ohms, a tenth of the technology LEF's 20 ohms.
     - Low
     - The check reads its wires as the flow does, through ``read_wire_rc``
       and ``extract_routed`` at the slow corner.
     - ``make checks-cts`` and ``make checks-final``

8. Found sound
==============

The reviewers also worked the following parts of the plan through and found
no fault in them:

* the mapping of slots to banks and halves, and the exclusion of delay 15
* at most two needed lines in one bank, and no raster write on an address
  that is read in the same cycle
* the 13-cycle latency sum, and the error row's read-ahead and write-behind
* the segment mapping of head words and error-row words
* a line time of about 1,060 cycles with two lanes
* a register-side reset alone
* macro fit and orientation, channel track counts and pins per edge
* the SRAM read path (6.45 ns clock to output at the slow corner) and the
  one-cycle diffusion loop
* the port budgets, and an insertion delay estimate of about 2.4 ns

The review of the area and power recovery found no fault in the following:

* the scales of the corners (slow 1.12, typical 1.0, fast 0.88) in the
  estimates, the extracted wires and the timing models, one-corner sessions
  taking the slow scale, and the flow's scaled extraction reading r17's 200
  worst setup ends 0.037 to 0.162 ns later than sign-off
* shift-mode hold at the lower margin. Scan inputs agree with sign-off within
  0.012 ns (worst 0.137 ns). The removal paths from the reset ports through
  the bypassed synchronizers are repaired by the shift round of the ECO,
  which read them at -0.352 ns in r17 and at -0.087 ns in the plan's run.
  The SRAM views give hold at all three corners on both edges, and the fast
  corner binds (A_DIN 0.134 ns, B_DIN 0.132 ns). The plan's run on r17's
  floorplan read 0.102 ns of shift hold, 0.118 ns of functional hold and
  +0.183 ns of setup
* the shared ties against the kit's antenna rules (cumulative ratio 20
  against 200 on the longest net, none found by the antenna check), their
  places after legalization (at most 17.1 um from their pins), their fanout
  of at most 8, and no shared net reaching a second macro
* the static drop on a smaller outline. A die 2.8% smaller has 1,368 feed
  points against 1,424 at the same density, and r17's worst drop (0.070%
  against the block's 1.5%) lies in the gather region between two strap rows
* the count of 2,135 enable registers on a free clock (2,037 on clk, 21 on
  head_clk, 77 on reg_clk)

9. Review of the release 1.2 drain ECO
======================================

The drain of release 1.2 was reviewed as a change to the architecture. The
review worked its cases on the patched sources (``make eco-sources``) and on
the ECO's routed layout. Testbench cases were run on the patched copy, and
an RTL fix was tried on a scratch copy only. The layout was timed in a
session that sourced the flow's setup and read the ECO's final database,
its slow and fast parasitics and the constraints of each mode. Wire lengths
were read from the same database and from the base's. The findings are given in the
following table. Findings 45 and 46 were fixed after the review, in the RTL
patch and in the ECO's patch script.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 45
     - A START is held in the drain of a print of one line, and PRINT_LEN
       0 is written in the cycle after the last drained word. That cycle
       issues the start pulse against the old PRINT_LEN, and the
       interpolator samples the new value of 0 at the pulse. A print of
       zero lines then runs. STATUS reads 0x701 (BUSY 1) and the raster
       takes none of the image pipeline's lines, which leaves the pipeline
       a print out of step, as in finding 23.
     - High
     - Fixed in the RTL patch. A register write in the cycle in which a
       held START would act holds it one cycle more
       (``release_write = start_held && write``), so the START acts with
       the written PRINT_LEN and LINE_PITCH and 0 cancels it. Spec 2.10 and
       interface 4.5 say so.
     - drain_cancel. It failed on the patch before the fix and passes with
       it, with the other eleven runs.
   * - 46
     - The ECO's routed netlist is not equal to the patched RTL at the data
       input of u_raster.raster_ready. The equivalence check of the routed
       netlist finds it unequal. The generated patch drives ``o_6`` as
       ``b_44 | (n45_6 & n68)``, where ``n68`` is the cofactor's select
       signal and is declared but never driven. Synthesis of the patch took
       it as 0, so the flop's D pin only gets its old net again through a
       spare buffer (spare_c5r2_0_buf_0). That net grew from 787 um to
       1,453 um of wire.
     - High
     - Fixed in flow/common/eco_patch.py. The select signal is walked as a
       patch input, and a patch net that is read but never driven now
       fails the stage. ``make signoff`` runs the proof of the ECO's routed
       netlist (``make eco-equivalence``) with the other checks.
     - ``make eco-equivalence``
   * - 47
     - The start pulse was missing from STATUS BUSY, and the drain's own
       tests did not catch this mutant. It shows only in a STATUS read whose
       access falls in the cycle of the start pulse after a held START.
     - Low
     - Testbench only. The read is now timed to that cycle, from the
       capture edge of the register request and a last drained word that
       the testbench releases at a chosen cycle.
     - drain_pulse. It fails with the mutant (STATUS 0x700) and passes on
       the patched RTL.

The new tests add two runs' worth of cases to existing bench runs
(``+test=regs,drain_one,drain_pulse`` and
``+test=reset_head,reset_drop,drain_cancel``). The twelve runs took 36.9 s
of simulation together in ``signoff run signoff/nde_eco.toml --only
lock,design,bench``, against the limit of 40 s.

The review found no fault in the following parts of the change:

* START in the drain. It is held and acts two cycles after the last drained
  word, and BUSY reads 1 without a gap from the START write until the
  print's busy state rises.
* A core reset in the drain, and a STATUS read in the first cycle after the
  error-row clear (BUSY 0, DRAIN 0). PRINT_LEN written with a non-zero
  value in the drain, pauses of raster_valid in the drain, a print of one
  line, one and sixteen dropped final strobes, and prints without a drain.
  These cases are the drain tests of the testbench, and their outcomes were
  worked through the RTL.
* Hold on the new nets in both modes. The session read the fast corner's
  worst hold at the new endpoints as 0.376 ns in functional mode (reset
  removal at the held-START flop) and 0.485 ns in shift mode. The D pins of
  start, raster_ready and the held-START flop have at least 0.613 ns. The
  whole block keeps a hold slack of 0.126 ns (functional) and 0.107 ns
  (shift) at the fast corner.
* Setup through spares far from the patch's centre. The worst path through
  any used spare has 0.666 ns of slack at the slow corner (into
  raster_ready). The farthest gate, spare_c6r3_0_a21oi_0, is about 330 um
  from the centre and has 1.625 ns. The D pin of start lost 3.0 ns of slack
  (5.429 to 2.414 ns), and raster_ready lost 0.36 ns (1.120 to 0.761 ns).
  The block's worst setup slack stays at 0.102 ns.
* Antennas. The final check of the ECO layout reported no net or pin
  violation. The router put one jumper on one net. The longest ECO nets
  have 1,453 um and 811 um of wire, and each ends on a spare input or on
  base pins.
* Fit in the spares. The patch used 23 gates, four buffers for long wires
  and one flop of the 560 spares, from nine modules in columns 4 to 6 and
  rows 2 to 5. Before the binding at least 32 spares of each kind were
  free, and the patch took at most seven of one kind (buf_2).

The functional ECO's final reports time the functional mode only. The shift
mode figures above come from the review's own session and not from a
sign-off run. The review did not run gate-level simulation of the ECO
netlist, sign-off's slack, DRC or LVS checks on the ECO layout, or the
release 1.1 bench for a comparison of its figures.

10. Review of the 130 MHz speed grade
=====================================

The speed grade of release 2.0 (core clock 130 MHz, 7.692 ns) was reviewed
as a change to the architecture, against the locked limits, the slow-corner
Liberty views of the SRAMs, and the specification and testbench of release
1.3. The findings are given in the following table, numbered on from the
earlier sections. Findings 48 to 50 and 53 are fixed in the first step of
the release, before the testbench is locked, and findings 51 and 52 were
carried into the closure, which closed them (run r27,
runs/r27_release20.rst). Finding 54 stayed open in release 2.0 and is
closed by release 2.1 (section 11).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 48
     - At 130 MHz the head side drains 60/130 of a word per core cycle, so
       the fastest line (512 words in 512 cycles) peaks at 276 words. With
       256 entries the lanes stall near word 450, and a line takes about
       595 cycles, 621 with the head's pause allowance, against the bound
       of 576 (529 measured at 115 MHz).
     - High
     - The head FIFO holds 320 entries at four lanes and 64 at two, with
       pointers in a Gray code of one-bit steps at that depth, and its
       depth reads in the FIFO_DEPTH register (spec 3.7, interface 4).
     - workload (line_cycles within 576, FIFO peak), head_stall
   * - 49
     - The strobe-to-first-word path has no spare cycle. Spec 3.5 budgets
       12 cycles and keeps the other 4 for a flag access that meets the
       strobe, and the testbench fails a contention-free latency over 12
       and a flag case over 16, so a register beside the macros' pins or
       any added stage on that path fails the bench.
     - High
     - No cycle is added on that path. Macro reads close with early macro
       clocks, and the path's logic is retimed within its stages. Paths off
       it may take stages, each booked in the specification.
     - latency, flag_meets_strobe (unchanged, at 7.692 ns)
   * - 50
     - The testbench generated the core clock only for 8.695, 10, 12.5 and
       20 ns, defaulted to 8.695 ns and fixed the FIFO depth at 256, so its
       line and FIFO figures were measured at the old ratio.
     - High
     - The testbench runs the core clock at 7.692 ns by default and reads
       the depth from the FIFO_DEPTH register. No other check changed, and
       each changed hunk of tb/ is listed with its reason in the run record
       of the step.
     - Every run's first note prints the 7.692 ns clock
       (runs/speed130_function.rst)
   * - 51
     - The 512x32 macro's clock-to-output reaches 6.864 ns at the slow
       corner, 7.207 ns with the 5% derate, which leaves 0.225 ns of the
       7.432 ns window, under the scan flop's setup of 0.29 to 0.36 ns. At
       realistic slews and loads a register at the pins keeps 0.16 to
       0.20 ns. The macros' input setups reach 0.97 ns on WEN and MEN.
     - Medium
     - Every macro gets a designed early clock, with about 0.4 ns for the
       error row and 0.5 ns for the banks as a first figure, and its
       inputs are checked against 7.432 ns less the offset less their
       setup. The closure built a clock branch of its own for each SRAM,
       tapped for those offsets, and trims an SRAM that the routed wires
       leave too early (spec 7.5).
     - Sign-off's slack check on extracted wires (run r27); each macro's
       routed read (+0.421 to +0.841 ns) and write (+1.548 ns or more)
       windows in runs/r27_release20.rst; the latency check holds each
       offset within 0.10 ns; the integration notes (3.1) give each
       macro's offset and insertion
   * - 52
     - Section 7 of the plan gave the block the whole 3% of static drop,
       which invited dropping the block's goal of 1.5%, although the chip's
       drop adds to the block's.
     - Low
     - The block's goal of 1.5% stays in signoff/nde.toml. At 130 MHz the
       drop was estimated at about 0.07% from release 1.3's 0.061%.
     - Sign-off's goals check on ir_drop_pct in the closure's sign-off
       run (run r27: 0.069%, within the goal)
   * - 53
     - A core reset with the head FIFO full starts a flush of 320 words at
       one a head_clk cycle, about 715 core cycles, which outlasts the
       error-row clear of 514 cycles that closes the ports. A START written
       as the ports open begins a print while the flush runs, and its first
       line is discarded.
     - High
     - After a core reset the ports stay closed until the clear and that
       flush have both ended (spec 2.9 and 3.7, interface 5). A head reset
       ends the wait, so a print is never stalled by it.
     - reset_full, which failed before the fix
       (runs/speed130_function.rst)
   * - 54
     - The fix of finding 53 makes the register port depend on head_clk. A
       core reset while head_clk is stopped and head_rst_n is high (the
       head side out of reset) starts a flush handshake that cannot end,
       so the register and raster ports
       stay closed, also with an empty FIFO, and no register access is
       acknowledged. The register port of release 1.3 waited for the
       error-row clear alone.
     - Medium
     - Open in release 2.0, whose locked testbench held the ports' wait
       for the flush, with head_rst_n to be held asserted while head_clk
       was stopped. Closed in release 2.1: the ports open after the
       error-row clear alone, and a START written during the flush is held
       until it ends (spec 3.7, interface 5, findings 55 and 56).
     - flush_clock_stop (head_clk stopped through a core reset, registers
       read and written, STATUS.FLUSH, then the print whole),
       flush_second_reset, and the access bound of the clear alone in
       every core reset test

Finding 53 was found while the head FIFO was sized in the first step of
release 2.0. Its fix was read in the review of that step, which gave
finding 54.

11. Review of release 2.1
=========================

Release 2.1 changes the register port's wait after a core reset and the
flag access's hold of the line start, on release 2.0's floorplan. The change
was reviewed against the requirements, sections 5 and 9 of the
specification and release 2.0's interface, by working resets, head clock
stops and the two-lane bounds through it. The findings are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 55
     - A short core reset with 280 to 320 words in the head FIFO. The flush
       ends 630 to 715 core cycles after rst_n falls and the clear about
       520, so a START taken when the ports open gives a first strobe up to
       about 200 cycles before the flush ends. Holding that strobe or its
       line start gives about 212 cycles from strobe to first word against
       16, and an idle line no longer starts in its strobe's cycle. With
       head_clk stopped the strobe waits for the whole stop, every later
       strobe drops, and line 0 prints wherever the paper then is.
     - Medium
     - The ports open after the clear, and a START written during the flush
       is acknowledged and held, as one held for a drain is (BUSY shows
       it, PRINT_LEN 0 cancels it). The print begins when the flush has
       ended (spec 3.7, interface 5).
     - flush_start and flush_start_flag (START during a full FIFO's
       flush, first strobe's latency within 12, and 15 with a flag
       access), flush_clock_stop, flush_cancel, flush_release_write,
       flush_start_again
   * - 56
     - Core reset, clear ended, START held for the flush, then a short
       head_rst_n pulse. If the wait ended when the head reset is seen, the
       print would begin while the core side still discards words after
       the head reset, and all 512 words of line 0 would be lost.
     - Low
     - The held START is released only when the head side is out of reset
       and its own flush has ended, which is when the discard stops. While
       the head side is held in reset, a START is not held, and the head
       reset's rule applies (spec 3.7).
     - flush_head_reset (line 0 whole), flush_head_held

The review found the following sound: the 64-entry FIFO at two lanes (peak
39, 44 as the core side sees it, hold at 56, pause allowance 12 head
cycles), a second core reset during the flush, and a drain in progress at
the core reset (flush_second_reset and flush_drain_reset cover them). It
noted that a cut of the flag access's hold of the line start must not let a
flag read take the error-row port from the lanes' first read, one cycle
after the line start. The line now starts in the access's write cycle, so
the access's read is two cycles behind it, and the error row's one-owner
assertion holds in every run of the testbench.

12. Defects of release 2.1
==========================

Three defects of the register port around resets were found in directed
simulations of nde_top on release 2.1, at four and two lanes and on the
sky130 reference alike. Each was mended in the RTL at its cause for release
2.2, and each has a test that fails on release 2.1's RTL. They are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 57
     - A read of ID is pending, and rst_n falls after the register side's
       first synchronizer stage has taken the core's acknowledge and before
       reg_ack rises. The core reset had cleared the held read data, so
       reg_ack rose with reg_rdata 0x00000000. Reads of LEVELS and CTRL
       returned 0, a value neither register held.
     - High
     - The held read data is off the core reset. Nothing loads it again
       before the error-row clear ends, so an acknowledge that completes
       across the reset returns the value read before it (interface 5).
       The acknowledge is the only other value that the register side takes
       from the core side.
     - reset_ack
   * - 58
     - The head FIFO is full (316 words as the core side sees them) and
       rst_n is low for one core cycle. The fill followed the reset only
       through a synchronizer, so FIFO_PEAK took the old fill when rst_n
       rose and read 316 with no word written since.
     - Medium
     - The fill and the lanes' hold are cleared while the flush after a
       core reset has not ended, which rst_n sets at once.
     - reset_peak
   * - 59
     - A flag read waits for the end of a line that the head holds back,
       and reg_rst_n cuts it. The core side kept the request up until the
       error row timed it out, so a flag read raised as the register side
       left reset was acknowledged after up to 4,823 core cycles, against
       the bound of 2,434.
     - Medium
     - A flag access that the error row has not started is withdrawn by a
       register-side reset, in a cycle in which it cannot start, and has no
       effect (interface 4.1 and 5).
     - flag_abandon
