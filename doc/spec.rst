.. ===========================================================================
.. spec.rst : nozzle data engine specification
.. ===========================================================================

==========================================
Nozzle Data Engine (NDE) Specification
==========================================

1. Design
=========

The nozzle data engine turns 8-bit contone raster into 2-bit drop sizes for
one ink channel of a single-pass print bar. The controller carries four
engines, one for each ink channel, and each engine feeds a head of 2,048
nozzles. The block is implemented flat as one level, ``nde``, with the top
module ``nde_top``, on IHP SG13G2 at 130 MHz. A second configuration,
``nde_sky130``, is the sky130 reference at 80 MHz. It uses the same RTL with
its own memory, clock-gate and synchronizer wrappers and is synthesized only.
The requirements set the core clock at 115 MHz. The block's figures hold at
both 115 and 130 MHz, and those that depend on the ratio of the core clock to
the head clock are given for each in section 3.7.

Release 2.3 is release 2.2's RTL laid out again on the same floorplan and
pins, with the same function and figures.

Release 2.2 mends three faults of release 2.1's register port around
resets and is laid out again on the same floorplan and pins. A read
acknowledged across a core reset returns the value read before it, FIFO_PEAK
counts no word from before a short core reset, and a flag access that a
register-side reset cuts short while it waits is withdrawn (interface 4.1
and 5). The ID register still reads version 4.

Release 2.1 is a functional release of release 2.0 on the same floorplan.
After a core reset the register and raster ports open when the error-row
clear has ended, and a START written during the head FIFO's flush is held
until the flush has ended (section 3.7). STATUS shows the flush, and the ID
register reads version 4. A flag access holds a line start for at most 3
cycles (section 2.8), so a two-lane line meets the latency bound (section
3.5).

Release 2.0 is a new base of the block with the core clock at 130 MHz
(115 MHz in the 1.x releases). It carries the raster drain in its RTL,
deepens the head FIFO for the new clock ratio (section 3.7) and adds the
read-only FIFO_DEPTH register, with version 3 in the ID register.

Release 1.2 is a metal-only functional ECO of release 1.1. It adds the raster
drain of section 2.10, a STATUS bit that shows it, and version 2 in the ID
register. Everything else, and every cycle of a print that leaves no line
untaken, is as in release 1.1. Releases 1.1 and 1.0 have no drain.

The ports, registers, port budgets and the order of events at the ports are
specified in the *Nozzle Data Engine Interface*. This document gives the
function, the architecture and the physical plan.

1.1 Bar geometry
----------------

The bar has 2,048 nozzles in four staggered nozzle rows and four segments.
Nozzle ``n`` sits in row ``n mod 4``, in segment ``s = n / 512`` at position
``p = n mod 512``. Because 512 is a multiple of four, the row of a nozzle is
also ``p mod 4``.

1.2 Line timing
---------------

The line-rate interpolator turns encoder ticks into line strobes. Each strobe
of a print carries the next line number ``N``, and it starts line ``N`` when
no line is in progress, as described in section 2.8. At the line start of
line ``N``, nozzle row ``r`` prints raster line ``N - d(r)``, where ``d(r)`` is
the row's whole-line delay (0 to 14). Because the numbers follow the strobes,
the rows stay in step with the encoder even when a strobe is dropped. Every
line start produces exactly 512 head words, one for each position. A line
that a core reset cuts short is completed at the head port with zero words
(section 3.7).

The line buffer holds 16 lines. During line period ``N`` the raster writes
line ``N + 1``, whose slot no row reads, so a delay of 15 is not allowed and
a written 15 is stored as 14.

2. Function
===========

2.1 Print sequence
------------------

A print is started by the START command with a print length of ``P`` lines
(``P`` from 1 to 65,535). Its line numbers run from 0 to ``P + 13``, so that a
row with the largest delay also prints every raster line. Every strobe of the
print that is not ignored takes the next number on arrival, whether it starts
a line, waits or is dropped (section 2.8). A waiting strobe keeps the number
that it took. The number of a dropped strobe is skipped, and no line start
carries it. Without dropped strobes a print thus has exactly ``P + 14`` line
starts.

Strobes while idle and after number ``P + 13`` has been taken are ignored.
They neither wait nor count as dropped. The print ends when number ``P + 13``
has been taken and no line is in progress or waiting, and the engine is then
idle. When strobe ``P + 13`` is dropped, the print thus ends after the line of
the waiting strobe.

A print whose last strobes are dropped can end before the raster has taken
its last lines, because the raster runs at most one line ahead of the last
line start. In release 1.2 the raster then takes and discards the rest of the
print's ``P`` lines before the next print starts (section 2.10), so the next
print begins with its own lines. In releases 1.1 and 1.0 those lines stay in
the image pipeline, and the next START would take them as the first lines of
the next print. With those releases the controller must restart the image
pipeline and the engine, with a core reset, before it starts a print after
one that reports dropped strobes in its last 16 lines.

For row ``r`` at line ``N``, the printed line is ``M = N - d(r)``. The row is
blank (every pixel 0) when any of the following holds at the line start:

* ``M < 0`` (before the start of the print);
* ``M >= P`` (after its last line);
* the slot of line ``M`` is not complete.

Blank lines after the last line are not counted as late.

2.2 Raster and slots
--------------------

Raster line ``M`` of a print is held in slot ``L = M mod 16``. Slot ``L`` is
in bank ``L mod 8``, in half ``L / 8``, and word ``k`` of a line (``k`` from
0 to 255) is at bank address ``{half, k}``. Word ``k`` holds pixels ``8k`` to
``8k + 7`` of the line, pixel ``8k + i`` in bits ``8i + 7`` to ``8i``.

The raster port has no framing bit. A line is 256 words by count. The raster
line counter and word counter are cleared by a core reset and by START. The
raster accepts a word of line ``M`` only while a print is running, ``M < P``
and ``M <= N + 1``, where ``N`` is the number of the last line start (-1
before the first one). The raster thus runs at most one line ahead of the
line start. After the print has ended, the raster of release 1.2 accepts the
words of every line ``M < P`` that it has not yet taken (section 2.10).

Each slot has a complete flag. START clears all sixteen. The line start of
line ``N`` hands the slots of lines ``Q + 2`` to ``N + 1`` to the raster and
clears their flags, where ``Q`` is the number of the previous line start (-1
at the first line start of a print). Without a skipped number this is the one
slot ``(N + 1) mod 16``. When the range covers 16 lines or more, all sixteen
flags are cleared. The flags cleared by a line start count as clear for its
own rows and late-line count. When the last word of line ``M`` has been written
into its bank, the raster sets the flag of slot ``M mod 16``, but only if
``M >= N - 14``. In the cycle of a line start ``N`` is the new line's number.
An older line has lost its slot to a newer one, and its words are written but
never marked complete. A line that the raster finishes can never be one that
the same line start hands over, because the raster has taken only lines up
to ``Q + 1``, so a flag is never set and cleared in one cycle. Line numbers
``N``, ``Q`` and ``M`` are 17 bits wide, since ``P + 13`` reaches 65,548.

Late lines are counted at their own line start. At the line start of ``N``,
with ``0 <= N < P``, if the slot of line ``N`` is not complete, the late-line
counter is incremented and the sticky LATE_LINE bit is set. A line is thus
counted once, however long it stays late. It is blank for every row that
reaches it while it is incomplete, and printed normally by rows that reach it
later. A skipped number has no line start and is not counted.

2.3 Pixel selection
-------------------

For segment ``s`` and position ``p``, nozzle ``n = 512 s + p`` has row
``r = p mod 4`` and takes pixel ``n`` of line ``N - d(r)``, or 0 when that row
is blank.

2.4 Dead-nozzle compensation
----------------------------

Compensation applies when COMP_EN was set at the line start. Each nozzle has
a dead flag ``f``. Within each segment, for each dead nozzle at position ``p``:

* the left target is the nearest live nozzle among ``p - 1`` and ``p - 2``
  inside the segment, and the right target likewise among ``p + 1`` and
  ``p + 2``;
* a target ``q`` takes pixel ``D`` of position ``p`` from the raster line
  that ``q`` prints, line ``N - d(q mod 4)``, or 0 when that row is blank;
* the left target takes ``D >> 1`` and the right target ``D - (D >> 1)``;
* a target whose other side has no target takes the whole of ``D``;
* when neither side has a target, the density is lost.

Every neighbour within two positions sits in another row, so the two targets
of a dead nozzle take ``D`` from different raster lines, each at the line
start at which it prints that line. The shares of one raster line's pixel
therefore add up to ``D`` over the line starts of the two targets, not within
one line start.

The compensated value ``c(p)`` of a live nozzle is its own pixel plus every
share it receives. The compensated value of a dead nozzle is 0, and its drop
size is forced to 0. No share crosses a segment edge. The largest compensated
value is ``5 x 255 = 1,275``, reached by a live nozzle between two dead pairs
whose far sides have no live nozzle within reach.

With COMP_EN clear, ``c(p)`` is the pixel, and the dead flags are ignored.

2.5 Error diffusion and quantization
------------------------------------

Each segment is quantized along increasing position with Floyd and
Steinberg's weights. All values are integers, and ``>>>`` is an arithmetic
shift right (rounding toward minus infinity). For each position ``p`` of a
segment:

.. code-block:: text

   carry(0)   = 0
   carry(p)   = (7 * e(p - 1)) >>> 4                     for p >= 1
   v(p)       = c(p) + carry(p) + down(p)
   T1..T3     = (L0 + L1 + 1) >> 1, (L1 + L2 + 1) >> 1, (L2 + L3 + 1) >> 1
   k(p)       = [v >= T1] + [v >= T2] + [v >= T3]        (0 for a dead nozzle)
   e(p)       = v(p) - L(k(p))

``L0`` to ``L3`` are the drop levels and ``k`` is the drop size.
``down(p)`` is the down error that the previous line left for this nozzle,
read from the error row.

The down error written back for the next line folds the shares that would
cross a segment edge into the edge nozzle:

.. code-block:: text

   S(p)       = 5 e(p) + 3 e(p + 1) + e(p - 1)         for 1 <= p <= 510
   S(0)       = 8 e(0) + 3 e(1)
   S(511)     = 13 e(511) + e(510)
   down'(p)   = clamp(S(p) >>> 4, -255, 255)

With DIFF_EN clear, ``carry`` and ``down`` are taken as 0 and ``down'`` is
written as 0. The clamp holds a tone that the drop levels cannot print, and a
dead nozzle's surplus, within the field.

The largest values follow from these bounds. A compensated value above 765
needs dead neighbours on the left, whose forced zero drops pass on little of
the carry, so ``e`` lies in -907 to 1,926, ``carry`` in -397 to 842 and ``S``
within 26,964 of zero. An 11-bit compensated value, a 12-bit error and a
16-bit sum suffice.

2.6 Head words
--------------

Head word ``j`` of a line (``j`` from 0 to 511) holds the drop sizes of
position ``j`` of the four segments, segment ``s`` in bits ``2s + 1`` to
``2s``. Word 511 is marked last. Words leave in order of position.

2.7 Line-rate interpolator
--------------------------

The interpolator follows the direct digital period synthesis method
(*Conception d'un processeur à vitesse variable et synthèse d'horloge à
période ajustable*, section 2.1.3): an accumulator that is updated by its own
output pulses places each strobe to a fraction of a cycle and carries the
remainder to the next one. Here the period is the line period, which is the
measured encoder period times the line pitch, and the position is corrected
at every encoder tick.

The encoder period ``T`` is the number of core cycles between the sampling
edges of two successive ticks, saturating at 65,535. The first tick after a
core reset gives 65,535. The line pitch ``PITCH`` is a Q8.8 number of encoder
ticks (LINE_PITCH, 0 read as 1/256).

The interpolator keeps the distance ``D`` from the position of the last tick
to the next line, in 1/256 of a tick, and the time ``A`` to the next strobe,
in 1/256 of a cycle. START sets ``D = 256``. A tick sampled at the clock
edge at which START sets ``D`` is the print's first tick, also for a START
held for a drain or the flush. A tick sampled at an earlier edge belongs to
no print, although it still gives ``T``. On every core cycle of a print:

.. code-block:: text

   if a tick is sampled:
       D = D - 256
       A = D * T                       (T just measured)
       strobe if D <= 0
   else:
       A = A - 256
       strobe if A <= 0 and D < 256
   on a strobe:
       D = D + PITCH
       A = A + PITCH * T

At most one strobe is issued on a cycle. ``D`` is held in 18 bits and ``A``
in 36 bits. ``A`` stops falling at -2^34 while the encoder stands still, a
limit that no line period of one cycle or more reaches. A line period under
one cycle (``PITCH x T < 256``) is not allowed. With one, ``D`` would fall at
every tick. The interpolator stops lowering it below -130,816 (511 ticks),
so it cannot wrap, but the strobes then come faster than lines can start and
nearly all are dropped. ``D < 256`` means that the line lies
before the next expected tick, so interpolation never runs past it and
strobes stop when the encoder stops. With a steady encoder, line ``i`` falls
``i x PITCH`` ticks after the first tick of the print, and its strobe comes on
the first cycle at or after that point. A constant pipeline delay of at most
four cycles lies between the sampled tick and the strobe.

2.8 Strobes and line starts
---------------------------

A strobe that arrives while no line is in progress starts a line, after a
flag access that is requested or in flight, if any, has read its word (at
most 3 cycles). A strobe
that arrives while a line is in progress waits and sets the sticky
STROBE_WAITED bit. A strobe that waits only for a flag access does not set
it. A strobe that arrives while one is already waiting is
dropped, counted in DROP_COUNT and sets the sticky STROBE_DROPPED bit. A line
is in progress from its line start until its last head word has been written
into the head FIFO and its down errors have been written back. The
write-back ends 3 cycles after the last head word is written (or discarded
after a head reset), and the line ends in the cycle after that. Each of these
strobes has taken its line number on arrival (section 2.1).

For example, the head side stalls during line 100 for more than two line
periods. Strobe 101 waits and strobe 102 is dropped. Line 101 starts when line
100 ends, and strobe 103 starts the next line, line 103, which hands over the
slots of lines 103 and 104. Its rows print lines ``103 - d(r)``, and the row with delay 0
is blank, since line 103 cannot have been written yet.

Register values that shape a line (delays, drop levels, COMP_EN and DIFF_EN)
are sampled at its line start. The raster's one-line lead, the slot hand-over
and the late-line count follow the line start, never the arrival of the
strobe.

2.9 Error row
-------------

The error row holds, for every nozzle, the down error and the dead flag. It
is cleared to zero (no dead nozzles, no down error) in 512 cycles after a
core reset. The register port and the raster port accept nothing until the
clear has ended. A print started then waits for the head FIFO's flush
(section 3.7). START does not clear the error row, so the down error of the
last line of one print carries into the next print.

2.10 Raster drain
-----------------

In release 1.2, a print that ends with fewer than ``P`` raster lines taken is
followed by a drain. During the drain the raster accepts the words of the
print's remaining lines, from the word at which it stopped, and discards
them. The drain ends with the last word of line ``P - 1``, and the raster
then accepts nothing until the next START. A print that has taken all ``P``
lines by its end has no drain. This holds for every print without dropped
strobes whose image pipeline keeps up with the line starts, so such prints
run cycle for cycle as in release 1.1.

The drained words are written into their slots like any raster word. No line
reads them, and START clears the complete flags before the next print. The
drain uses the print length sampled at START, and a PRINT_LEN written during
the drain does not change it. raster_ready stays high through the drain,
also while raster_valid is low, except in the cycle after a line's last word
is offered and the cycle after that word is taken, so a drained line takes
at least 258 cycles. The drain has no time limit.

A START that is written during the drain is held. It acts as a START
written two cycles after the last drained word is taken would act, with
PRINT_LEN and LINE_PITCH as they stand then. A register write in the cycle
in which the held START would act holds it one cycle more, so that the
START acts with the written values. If PRINT_LEN is 0 in any cycle before
then, the held START is cancelled. STATUS shows BUSY from the START
write on, so that a START is never seen as lost. A further START while one is
held changes nothing. A core reset ends the drain and cancels a held START,
because it clears the raster's counters and the sampled print length.

The cases in which the drain meets another event are given in the following
table.

======================================  ==============================================================
Case                                    Outcome in release 1.2
======================================  ==============================================================
No dropped strobe, pipeline in time     Every line is taken during the print. No drain, and every
                                        figure and cycle is as in release 1.1.
Last number ``P + 13`` dropped          The print ends after the line of the waiting strobe. Lines
                                        that the raster has not taken then are drained.
Several final numbers dropped           The print ends after the line of the waiting strobe, and the
                                        raster may have taken only up to line ``N + 1`` of its last
                                        line start ``N``. Lines ``N + 2`` to ``P - 1`` are drained.
Print of one line (``P = 1``)           Line 0 may be taken before the first line start, and it is
                                        drained only if the pipeline was late with it. A drain then
                                        takes at most the rest of line 0.
START during the drain                  Held, and acts two cycles after the last drained word is
                                        taken. STATUS reads BUSY and DRAIN meanwhile.
PRINT_LEN written during the drain      The drain keeps the ended print's length. A held START takes
                                        the value at the end of the drain, and 0 cancels it, also
                                        when written in the cycle in which the START would act.
raster_valid low during the drain       The drain waits, with raster_ready high, and DRAIN stays set.
                                        raster_ready is low for the two cycles at each line end.
Core reset during the drain             The drain ends and a held START is cancelled. The reset
                                        outcomes of the interface specification apply.
Register access in the first cycle      Served once the error-row clear and the head FIFO's flush
after that reset                        have ended, as after every core reset. STATUS reads BUSY 0
                                        and DRAIN 0.
======================================  ==============================================================

Releases 1.1 and 1.0 have no drain. Their raster accepts nothing once the
print has ended, and their controller rule is given in section 2.1.

3. Architecture
===============

3.1 Units
---------

The engine has the units in the following table. Each is one module in its
own file. Memories, clock gates and synchronizers sit behind wrappers with one
version for each kit.

=================  ===================  ==================  ================================================
Unit               Module               Clock               Function
=================  ===================  ==================  ================================================
Register port      ``nde_regs``         reg_clk, clk        Request and acknowledge front end, handshake
                                                            crossing, register file
Interpolator       ``nde_interp``       clk                 Encoder period, period accumulator, strobe,
                                                            print and line sequencing, register snapshot
Raster write path  ``nde_raster``       clk                 Input FIFO, line and word counters, complete
                                                            flags, bank write requests, drain
Line buffer        ``nde_linebuf``,     clk                 Eight single-port 512x64 banks, address
                   ``nde_bank``                             select, registered read data
Gather             ``nde_gather``       clk                 Word requests, coalescing, bank queues and
                                                            arbitration, read return, lane staging
Diffusion lane     ``nde_lane``         clk                 Compensation, quantizer, row carry, down
                                                            error
Error row          ``nde_errrow``       clk                 Two two-port 512x32 macros, clear after
                                                            reset, flag access
Head output        ``nde_headout``      clk, head_clk       Word packing, asynchronous FIFO, head
                                                            handshake
=================  ===================  ==================  ================================================

3.2 Lanes
---------

The parameter ``LANES`` is 4 or 2. With four lanes, lane ``i`` works segment
``i`` at one position a cycle, and the lanes run in lockstep at one position,
because one error-row word holds position ``p`` of all four segments. With
two lanes, lane ``i`` interleaves segments ``2i`` and ``2i + 1`` and keeps one
carry for each, so the print result does not depend on ``LANES``. Three lanes
are not offered, since the head word and the error-row word fix four
segments.

3.3 Gather
----------

Positions are handled in groups of eight, one bank word. For group ``g`` of
segment ``s`` the rows need word ``64 s + g`` of each distinct line among
them, and rows with equal delays share one read. One walk serves every bank.
Each group takes four steps, one for each segment, and all banks read in
the same step. When a bank holds two needed lines (delays that differ by 8),
every group takes eight steps, the lines in half 0 first. The walk runs up to
two groups ahead of the lanes. Bank reads have priority over raster writes on
the same bank.

A nozzle takes the pixels of its dead neighbours from the line that it prints
(section 2.4), and that line is present at the read return. Each row
therefore has a compensation unit behind its bank select, which forms the
compensated values of the row's two nozzles in block ``g``, positions
``8g - 2`` to ``8g + 5``, from the word just read and the last pixels of the
previous word of the same line and segment. The units write one 12-bit entry
for each nozzle (the compensated value and the dead flag) into the staging,
which holds three blocks of eight entries for each segment. A last block,
block 64, is formed without bank reads from zero pixels and gives positions
510 and 511. The lanes take one entry a position, with no pixel window and
no row select. With four lanes the staging holds 1,152 flip-flops, and the
previous-word pixels 320.

The units need the dead flags of positions ``8g - 6`` to ``8g + 9`` when
block ``g`` is read. The error row stores each down error 32 words after its
position (section 4), so the lanes' read of word ``(q + 32) mod 512`` for
position ``q`` carries the flag of position ``q + 32``. These flags fill a
ring of eight groups for each segment (256 flip-flops). At the end of a line
the reads of words 0 to 31 put the flags of positions 0 to 31 into the ring
for the next line, and a flag write between lines updates the ring as well,
so no flag is read ahead at a line start. The walk never waits for a flag.
It starts block ``g`` only once the lanes have taken position ``8g - 19``,
whose error-row read brought the flag of position ``8g + 13``, and the ring
holds positions 0 to 31 for the first three blocks.

Positions outside 0 to 511 count as dead nozzles with pixel 0 in every unit,
whatever the ring and the previous-word pixels hold there, so they are never
a target and hand over nothing. Only a flag write at positions 0 to 31 updates
the ring. A write at a higher position reaches the ring when the next line
reads its word.

The busiest bank case is two rows whose delays differ by 8, which puts both
lines in one bank. That bank then serves eight reads a group, one every
cycle, and the walk keeps pace with the lanes. A row with delay 7 reads the
bank that the raster writes, which then serves four reads a group, and the
raster keeps the other half of that bank's cycles. A raster line may thus
take up to 512 cycles.

3.4 Line budget
---------------

A line is 512 positions for each of four lanes. The time from line start to
the last word written into the head FIFO is budgeted as follows. Two lanes
take two cycles a position and write the first word a cycle later (section
3.5), and the same budget gives their bound.

============================================  ==========  =========
Item                                          Four lanes  Two lanes
============================================  ==========  =========
Lane positions                                512         1,024
First group fetch in the busiest bank case    8           8
Pipeline depth, gather to FIFO write          12          13
Scheduling loss allowed                       44          44
Total, the line bound                         576         1,089
============================================  ==========  =========

The bound of 576 cycles is the specification's. Against the line period of
1,376 cycles (1,200 dpi at 2.0 m/s at 130 MHz), the line leaves 800 cycles
for the error-row write-back to drain and for register access to the dead
flags. The workload run's line takes 529 cycles at four lanes and 1,039 at
two in the busiest bank case, and 523 and 1,035 cycles on lines without it.
The bound holds while the head side keeps within its pause allowance
(section 3.7).

3.5 Latency budget
------------------

The latency from line start to the first head word written into the head
FIFO is at most 16 cycles when no bank serves two needed lines and the raster
is not writing a needed bank. It is budgeted as follows.

========================================================  ======
Step                                                      Cycles
========================================================  ======
Delay snapshot and line selection                         1
Request                                                   1
Bank access                                               1
Read register                                             1
Four segments' reads of one line, serialized on its bank  3
Compensation at the read return                           1
Staging select and down error                             1
Error precompute                                          1
Diffusion loop                                            1
Packing into the head-word register, which writes FIFO    1
Total                                                     12
========================================================  ======

With two lanes the head-word register writes the FIFO only with the drop of
each pair's second segment, one cycle after the first, so the first word
comes a cycle later.

No flag is read ahead at the line start, because the flag ring already holds
positions 0 to 31 (section 3.3). When no line is in progress and no flag
access is requested or in flight, a line starts in the cycle of its strobe,
so the latency from the strobe equals the latency from the line start. A
flag access delays the line start by at most 3 cycles, when its request and
the strobe arrive together: the cycle in which the access starts, its read
and its capture. The line can start in the access's write cycle, because
the lanes' first error-row read comes one cycle after the line start, when
the word is written and the read port is free. The acknowledge cycle does
not hold the line start either. In the busiest bank case (two delays 8
apart) the first block takes eight steps in place of four, which adds 4
cycles. The bound of the specification applies without bank contention. The
latency for each lane count is given in the following table.

============================================  ===========  =========
Case                                          Four lanes   Two lanes
============================================  ===========  =========
From the line start, no bank contention       12           13
From a strobe that meets a flag access        15           16
From the line start, busiest bank case        16           17
Bound of the specification                    16           16
============================================  ===========  =========

In release 2.0 a flag access held the line start for 4 cycles, which gave
17 cycles at two lanes.

3.6 Diffusion loop
------------------

The carried error must close in one cycle. Outside the loop each nozzle's
thresholds are turned into carry thresholds ``Ti - c - down`` and its
candidate errors into ``c + down - L(k)``. The loop then compares the carry
with the carry thresholds, selects a candidate and adds the carry. The clamp
of the down error lies outside the loop, at write-back.

3.7 Head FIFO
-------------

The head side drains one word per 60 MHz cycle, so a line leaves in 8.53 us
against a line period of 10.58 us. In core cycles the head side drains 60/130
of a word a cycle. The FIFO fills most on the fastest line, 512 words in 512
core cycles, and the core side sees the read pointer about four words late
through the synchronizers. With four lanes the FIFO has 320 entries of 8
bits, sized as in the following table.

==================================================  =====
Item                                                Words
==================================================  =====
Written on the fastest line                         512
Drained by the head side in those 512 cycles        236
Peak fill                                           276
Read pointer lag through the synchronizers          4
Peak fill as the core side sees it                  280
Hold threshold, 320 less the lanes' skid of 8       312
Highest fill that holds no lane, 312 less 1         311
Margin, the head side's pause allowance             31
==================================================  =====

The lanes are held while 8 entries or fewer are free as the core side sees
them, that is at a fill of 312 or more. They still write in the cycle in
which they see the hold, and at most 7 words follow it, because the lane
pipeline behind the hold point drains into the FIFO. The head side counts the
words of each line and raises head_last on word 511, so no last flag is
stored. The workload run reaches a peak of 280 and a line time of 529 cycles.

A head pause of ``x`` head cycles raises the fill by ``x`` words. Up to 31
head cycles a line the fill stays below the hold threshold, the lanes are
never held, and the line takes as long as an unpaused one. The head side's
pause allowance is therefore 31 head cycles a line. A longer pause holds the
lanes, which then write at the head side's rate of 2.17 core cycles a word.
With the 256 entries of the 1.x releases the hold would throttle the end of
every fastest line, and the workload's line would take about 598 cycles,
over the bound of 576.

With two lanes the lanes write one word every two cycles, 65 M words/s at
130 MHz against the head side's 60 M, so the 16 entries of the 1.x releases
no longer serve. The fastest two-lane line writes 512 words in 1,024 cycles
while the head side drains 473. Its peak is 39 words, or 44 as the core side
sees it. The FIFO has 64 entries at two lanes, which puts the hold threshold
at 56. The fill must stay at 55 or below, which leaves a pause allowance of
11 head cycles.

These figures hold at 130 MHz, at which release 2.x is closed. The
requirements' clock is 115 MHz, at which the head side drains 60/115 of a
word a core cycle. Figures in core cycles, such as the line and latency
bounds, are the same at both clocks. Those that depend on the ratio of the
clocks are given in the following table. The peaks and allowances were
simulated on the testbench at 7.692 and 8.695 ns, with one pause a line
placed where it raises the peak most. An allowance is the longest pause that
holds no lane.

==================================================  =======  =======
Figure                                              130 MHz  115 MHz
==================================================  =======  =======
Line period at 1,200 dpi and 2.0 m/s, cycles        1,376    1,217
Peak fill as the core side sees it, four lanes      280      249
Pause allowance, four lanes, head cycles            31       62
Peak fill as the core side sees it, two lanes       44       5
Pause allowance, two lanes, head cycles             11       52
Head line without gaps, four lanes                  yes      yes
Head line without gaps, two lanes                   yes      no
START held after the ports open, at most, cycles    201      119
==================================================  =======  =======

At 115 MHz the fastest four-lane line writes 512 words while the head side
drains 267, so its peak is 245 words, or 249 as the core side sees it. Two
lanes write 57.5 M words a second against the head side's 60 M, so the FIFO
runs dry within a line. head_valid then falls between words for about 22
head cycles a line, and a line leaves in about 8.9 us, within the line period
of 10.58 us. A two-lane pause raises the fill only by the 0.96 words that
the lanes write in each head cycle of it, so 52 head cycles take the peak of
5 to 55. The START hold follows from the flush table below, in which 330
head cycles take 633 core cycles at 115 MHz.

The pointers cross the clock domains in Gray code. Because 320 is not a
power of two, each pointer counts through a window of 640 values in the
middle of the 10-bit reflected Gray sequence, from 192 to 831, and wraps
from 831 to 192. The reflected code is symmetric about its middle, since the
codes of ``i`` and ``1023 - i`` differ only in the top bit, so every step
changes one bit, the wrap included. The codes are sent XORed with the code of
192, so that both pointers and their synchronizers reset to zero. The entry
address is the pointer's place in the window modulo 320. It is counted in a
register of its own beside each pointer, so the entry decode starts from a
register. The fill is the difference of the two pointers modulo 640. At two
lanes the window is the whole 7-bit sequence.

Against the 1.x releases the four-lane FIFO has 64 more entries, each of 8
flip-flops behind its own clock gate, which adds 512 scan flops and 64
gates. Each pointer and its synchronizer grow by one bit, and each side
gains a 9-bit entry address.

The FIFO's pointers are cleared only while rst_n and head_rst_n are asserted
together. A reset of one side alone empties the FIFO by a flush handshake
instead, so a Gray pointer never changes by more than one bit while the other
side samples it:

#. The core side sees a core reset through a two-flop synchronizer of its
   own, and a head reset through the head side's pending flag. It then stops
   writing and raises the flush request in the same clock edge. A write in
   that edge is the last one, and after a core reset the last write comes a
   cycle earlier still.
#. The head side sees the request and stops taking words. A word on offer
   stays until it moves. The words left in the FIFO are read out and
   discarded, one a head cycle. A line that is open at the head port is
   completed with zero words up to word 511.
#. One head cycle after it has seen the request, once the FIFO reads empty,
   the head side raises the acknowledge. The extra cycle covers the last
   write, which can cross one head cycle behind the request.
#. The core side lowers the request once it sees the acknowledge and both
   sides are out of reset. The head side then lowers the acknowledge.
#. The core side writes again from the first line start after it has seen
   the acknowledge fall, so the FIFO holds only whole lines. The head side
   takes them once the completion of a cut line has ended.

The head side's own reset sets its pending flag, which the core side sees
through a synchronizer. The head side takes no word while the flag is set,
and clears it when it sees the request that answers it, so a short head reset
never lets it take a word of the cut line.

The gather's head-word register is not cleared by the core reset (only by
both resets together). A core reset can take the lanes' outputs low at any
time, and this register resolves that into a whole write or none, so the
write pointer never takes a partial increment. A word written in the cycle
of the reset can lose drops, and it belongs to the line that the reset cuts.

After a core reset the register port and the raster port open when the
error-row clear has ended, 514 cycles after rst_n rises, as in release 1.3,
whatever the head side does. What waits for the flush is the print. The
core side of the FIFO holds a flag (``flush_wait``) that the core reset sets
and that is cleared once the flush handshake is idle with both sides out of
reset, which is when the core side stops discarding words. STATUS bit 3
(FLUSH) reads it. A START written while it is set is held, as a START
written during a drain is (section 3.8), and acts in the cycle after the
flag falls. The print's first tick, strobe and line start thus come
after the flush, its first line reaches the head port whole, and the
latency of section 3.5 holds from its first strobe.

Holding the strobe or the line start instead would break the latency bound.
The flush of ``N`` words ends about ``N + 10`` head cycles after rst_n falls:
``N`` for the read-out, and the rest for the request, the acknowledge and
their synchronizers. The read-out does not wait for head_ready. The longest
flush follows a short reset with a full FIFO, as derived in the following
table.

=====================================================  ============
Item                                                   Core cycles
=====================================================  ============
Flush of 320 words, from rst_n falling (330 head)      715
Error-row clear, from rst_n rising                     514
Ports closed after rst_n rises                         514
START held after the ports open, at most               201
=====================================================  ============

A strobe held for the rest of such a flush would reach its first word about
200 cycles late, against the bound of 16.

A head reset during the flush keeps FLUSH set. The flag falls only when the
head side is out of reset and the flush that follows its release has ended,
so a held START never acts while the core side still discards the words of
a head reset. While the core side sees the head side in reset, a START is
not held. The print then runs, and the core side discards its words until
the first line start after the head side's flush, which is the rule for a
head reset alone.

The flush handshake needs head_clk even when the FIFO is empty, because the
head side takes the request and raises the acknowledge on head_clk. If
head_clk stops while the head side is out of reset, FLUSH stays set after a
core reset until head_clk runs again. The register port is served
throughout, and a START is held until the flush ends. Release 2.0's ports
waited for the flush as well, so there a core reset with head_clk stopped
closed the register port.

3.8 Drain logic
---------------

The drain of release 1.2 is built from spare cells, with no new counter. The
raster's line counter and the print length that the interpolator samples at
START tell whether lines are left. The raster registers that comparison
each cycle (``left_now``, from the line counter of the cycle before) and
marks the cycle after a line's last word (``line_wrapped``), in which the
flag still holds the old line's comparison. With no print running, the
ready logic offers a word only while ``left_now`` is set and neither that
cycle nor a line's last cycle is at hand. The raster's ready decision, on
which the late raster_valid acts, thus meets no comparison of its own, and
a fix in the metal layers stays off that path. ``draining`` is ``left_now``
with no print running. It ends one cycle after the last drained word, and a
START held in it acts one cycle later still. During a print the ready logic
is that of release 1.1.

The register unit has one new flop, which holds a START written during the
drain, and holds it one cycle more where a register write meets the cycle in
which it would act. START is issued only while ``draining`` is low. In
release 2.1 the same flop holds a START written during the flush after a
core reset, and START is issued only while ``flush_wait`` is low as well. STATUS
bit 2 reads ``draining``, and BUSY reads the print's busy state, the start
pulse and the held START. Registers behind clock gates keep their enables,
and the register port's crossing is unchanged. The change thus has three
new flops.

4. Memories
===========

Each memory has one wrapper for each kit. The RTL sees a port with one access
a cycle for a bank, and one read port and one write port for the error row.

The memories are listed in the following table.

=======================  ===============================  =======================================  ================================
Memory                   IHP macro                        sky130 reference                         Use
=======================  ===============================  =======================================  ================================
Line buffer bank 0 to 7  RM_IHPSG13_1P_512x64_c2_bm_bist  Two sky130_sram_2kbyte_1rw1r_32x512_8    Two line slots of 256 words
Error row 0 and 1        RM_IHPSG13_2P_512x32_c2_bm_bist  One sky130_sram_2kbyte_1rw1r_32x512_8    Segments 0 and 1 (row 0), 2 and
                                                                                                   3 (row 1)
=======================  ===============================  =======================================  ================================

Error-row word ``a`` holds one 16-bit field per segment, segment ``s`` in bits
``16 s + 15`` to ``16 s`` of the 64-bit word (row 0 holds bits 31 to 0). A
field holds the dead flag of position ``a`` in bit 15 and the down error of
position ``(a - 32) mod 512``, a 10-bit two's complement number, in bits 9 to
0. Bits 14 to 10 are written as 0. The offset lets one read serve the lanes'
down error and the flags that the gather needs 32 positions ahead.

For position ``q`` the lanes read word ``(q + 32) mod 512`` a few positions
ahead and write the same word back, with its flag as read, a few positions
behind, so a read and a write never meet on one address in a cycle. A line starts only after the previous line's
write-back has drained. Register access to the flags is a read-modify-write of
the whole word, so no bit mask is needed and the sky130 byte mask cannot
corrupt a field. Bit masks are tied to ones, and the IHP macros' A_DLY and
B_DLY pins are tied to 1.

The error row has one owner at a time. A flag access starts only when no line
is in progress. An access that is waiting at the end of a line is served
before the next line starts, and a line start waits for an access in flight.
An access that has waited 2,434 cycles (18.7 us, about 1.8 line periods at
the nominal speed, as with a stalled head side) is acknowledged without
effect and sets the sticky FLAG_TIMEOUT bit. In the cycle in which the count
reaches 2,434 an access that may start is served and does not time out.

5. Clocks, resets and modes
===========================

The three clocks are mutually asynchronous. Clock names in the constraints
equal the port names.

The clocks are listed in the following table.

==========  ===================  ============  ===========================
Clock       Functional period    Shift period  Uncertainty (hold, setup)
==========  ===================  ============  ===========================
clk         7.692 ns (130 MHz)   50 ns         0.05, 0.26 ns
head_clk    16.666 ns (60 MHz)   50 ns         0.05, 0.26 ns
reg_clk     50 ns (20 MHz)       50 ns         0.05, 0.26 ns
==========  ===================  ============  ===========================

The modes are ``func`` (scan_en = 0, test_mode = 0) and ``shift``
(scan_en = 1, test_mode = 1). Each clock has its own active-low reset port,
asserted asynchronously and released through a two-flop synchronizer, which
test_mode bypasses. What a reset of one domain alone does is specified in the
interface specification.

The crossings are the register handshake (request and acknowledge through
two-flop synchronizers, address and data held stable and qualified), the head
FIFO (Gray pointers through two-flop synchronizers, words qualified), the
FIFO's flush request and acknowledge and the head side's reset state, each
through a two-flop synchronizer, and the reset synchronizers. Every flop is on a scan chain. Clock gates are kit cells with a
test enable (sg13g2_slgcp_1, sky130_fd_sc_hd__sdlclkp_1) driven by scan_en.
There are eight chains: six on clk, one on head_clk and one on reg_clk. No
chain ends on a synchronizer's first stage. A clock's chains split its flops
into vertical strips of equal counts, and each chain runs through its strip
in bands of 40 um, west to east and back, so that a hop between flops takes
about 20 um of wire (158 mm for the 7,892 hops of release 2.0).

6. Internal interfaces
======================

The lanes are instantiated inside the gather (``u_gather.g_lane[i]``), which
also packs their drop sizes into head words. The units exchange the signals
below, all in the core clock domain. Pulses
last one cycle. Unit outputs are registered unless the table says otherwise.

=======================  =================  ==========================================================
Signal                   From, to           Meaning
=======================  =================  ==========================================================
line_start               interp, all        Pulse at the line start
row_slot[4][3:0]         interp, gather     Slot read by each row in the current line
row_blank[3:0]           interp, gather     Row prints blank in the current line
snap_levels[31:0]        interp, lanes      L0 to L3 as sampled at the line start
snap_comp_en             interp, lanes      COMP_EN as sampled
snap_diff_en             interp, lanes      DIFF_EN as sampled
slot_handover[15:0]      interp, raster     Slots handed to the raster at the last line start
draining                 raster, regs       Lines of the ended print are left untaken (combinational,
                                            release 1.2)
rast_valid               raster, linebuf    A write of one raster word is offered
rast_bank[2:0]           raster, linebuf    Its bank
rast_addr[8:0]           raster, linebuf    Its bank address ``{half, k}``
rast_data[63:0]          raster, linebuf    Its data
bank_read[7:0]           gather, linebuf    Banks read by the gather in this cycle
bank_read_addr[71:0]     gather, linebuf    Read address of bank ``b`` in bits ``9b + 8`` to ``9b``
bank_read_data[511:0]    linebuf, gather    Registered read data of bank ``b`` in bits ``64b + 63``
                                            to ``64b``, two cycles after the request
error_read               gather, errrow     The lanes read one error-row word
error_read_addr[8:0]     gather, errrow     Its position
error_read_data[63:0]    errrow, gather     Registered read data, two cycles after the request
error_write              gather, errrow     The lanes write one error-row word back
error_write_addr[8:0]    gather, errrow     Its position
error_write_data[63:0]   gather, errrow     The word, dead flags included
rast_taken               linebuf, raster    The write is performed in this cycle (combinational,
                                            ``rast_valid`` and not ``bank_read[rast_bank]``)
word_valid               gather, headout     A head word is offered and must be taken
word_data[7:0]           gather, headout     The word
word_last                gather, headout     Word 511 of the line
fifo_hold                headout, gather    The FIFO has 8 free entries or fewer as the core side
                                            sees it (a fill of 312 or more, 56 with two lanes). At
                                            most 7 words may follow the cycle in which it is seen
                                            high
first_written            headout, interp    Word 0 of a line was written or discarded
last_written             headout, interp    Word 511 of a line was written or discarded
fifo_level[8:0]          headout, regs      FIFO fill as the core side sees it, 0 while words left
                                            from before a reset are discarded
fifo_depth[15:0]         headout, regs      The FIFO's number of entries, a constant (320, or 64
                                            with two lanes)
lanes_idle               gather, interp      No position or write-back of a line is pending
flag_req                 regs, errrow       A flag access is pending (held until flag_ack)
flag_wr                  regs, errrow       It is a write
flag_pos[8:0]            regs, errrow       Its position
flag_wdata[3:0]          regs, errrow       Its data
flag_ack                 errrow, regs       Pulse, the access is done
flag_rdata[3:0]          errrow, regs       Read data, with flag_ack
flag_timeout             errrow, regs       With flag_ack, the access timed out
flag_grant               interp, errrow     No line is in progress, so an access may start
flag_busy                errrow, interp     An access is in flight (3 cycles)
flag_wait                errrow, interp     An access is requested and not yet started
flag_update              errrow, gather     Pulse, a flag write is performed (the gather keeps
                                            positions 0 to 31)
flag_update_pos[8:0]     errrow, gather     Its position
flag_update_data[3:0]    errrow, gather     Its flags, segment ``s`` in bit ``s``
row_clearing             errrow, top        The error row is being cleared after a core reset
reset_flush              headout, top       The head FIFO's flush after a core reset has not ended
clearing                 top, regs, raster  row_clearing or reset_flush, so the ports accept nothing
                                            (not registered)
=======================  =================  ==========================================================

A line is in progress from line_start until last_written has been seen and
lanes_idle is high. A line start needs a waiting strobe, no line in progress,
flag_busy low and flag_wait low, so an access that is pending at the end of a
line is served first.

7. Physical plan
================

7.1 Outline
-----------

The outline follows from 52% utilization, counted as standard-cell area
(fill, decap and taps aside) plus macro area over the core less the keep-out,
with an aspect ratio of 1.6 (width to height). The ten macros take
1.502 mm2. The keep-out (15% of the outline) fills the southeast corner, with
no cells and no Metal1 to Metal4.

The cell area is the routed one, scan flops, clock tree, ties and repair
included, and it is taken from the last routed run of the same RTL and flow.
Release 1.0 routed 0.834 mm2 of cells (run r17). The recovery of release 1.1
(section 7.7) routed 0.8136 mm2 on an outline sized for 0.823 mm2 (run r19),
so the floorplan script sizes the core for 0.8136 mm2. It gives the outline
and keep-out of the following table, snapped to the site and row grid, and
run r20 routed it at 52.11%.

=====================  ========================  ========================
Figure                 Release 1.1 (r20)         Release 1.0 (r17)
=====================  ========================  ========================
Outline                2,914.08 by 1,821.96 um   2,932.32 by 1,833.30 um
Die area               5.309 mm2                 5.376 mm2
Keep-out               708.00 by 1,122.66 um     712.80 by 1,130.22 um
Spine width            619.52 um                 632.96 um
=====================  ========================  ========================

The floorplan script derives the bank array, spine, channels, pins, trunk
and feed points from the outline, so every coordinate moved with it.

Release 2.0 grew by the head FIFO's 64 entries and the repair of the shorter
period. No layout of it has been routed yet, so its core is sized for an
estimate of 0.8873 mm2: the 0.8713 mm2 of cells after the clock tree of the
trial with the 320-entry FIFO on release 1.3's outline, plus the 0.0160 mm2
that release 1.2's base grew from its tree to its routed layout (run r24).
That gives 2,959.68 by 1,848.42 um (5.471 mm2, under the die ceiling of
5.64 mm2), a keep-out of 719.52 by 1,141.56 um and a spine of 653.60 um.
The west bank column keeps its place, and the pins keep their edges and the
order of their groups. The first routed layout of release 2.0 (run r27) has
a utilization of 51.76%, within 0.5 points of the target, so the outline
stands.

The RTL of releases 1.0 to 1.3 is that of commit 22d8250, with release
1.2's patch for 1.2 and 1.3. Release 2.0's RTL adds the drain, the
320-entry head FIFO with its FIFO_DEPTH register, and the ports' wait for
the FIFO's flush after a core reset. The RTL is frozen for release 2.0 at
commit 0d03854. The routed timing of release 2.0 (run r27) needed no RTL
change: the reset recovery, the gather's read bus and the interpolator's
subtraction, which the trial placements read first, kept +0.49, +0.15 and
+1.03 ns at the slow corner on the flow's extraction, and +0.51, +0.23 and
+1.12 ns on sign-off's. A later change of the RTL
needs a reason from a report, a review or a failing test, named in its
commit message.

Release 2.1 keeps release 2.0's outline, keep-out, macro places, pins, scan
bands and SRAM clock branches. Its RTL changes the register port's START
hold, the flush flag that STATUS reads, the ports' wait after a core reset
and the flag access's hold of the line start (review findings 54 to 56),
which add a few gates and no flop to the register port and the error row.

The keep-out is narrower than it is tall, 0.63 to 1. Its width sets the
spine's (section 7.2), and the spine's north end was the first place to
overflow in every placement of run r11 with a keep-out of 1.04 to 1.

7.2 Macro placement
-------------------

The eight banks form two columns of four rows in the southwest, with the
gather spine between the columns. Rows pair up with their pin edges facing a
shared channel of 160 um (upper row R0, lower row MX). Channel A carries
banks 0 to 3 and channel B banks 4 to 7. The rows between the channels sit
back to back at least the kit's 1.8 um of p-well apart (5.22 um on the row
grid), because the SRAMs' n-wells reach their edges. Each bank's bus runs at most one
macro width (784 um) along its channel to the spine, where the bank arbiters,
read registers and the read return sit. The raster enters on the west edge
into the channels' west ends.

The east column stands 9.6 um clear of the keep-out, so the spine takes all
the width that the array leaves, 619.52 um on the outline of section 7.1,
instead of the 300 um first planned. The SRAMs block Metal1 to Metal4, so every vertical route between
the bank array and the lane band climbs the spine. The trial placement (run
r01) showed 8% of the die over routing capacity with a 300 um spine. Vertical
routing is closed in the narrow strips between the bank rows and the die edge
or the keep-out, which are too narrow for a bus.

The gather's registers, the row selects and the compensation units in front
of its staging are held in a region 300 um high directly above the spine,
centred on it and as wide as 55% density needs. The units and selects are
found as the cells on paths from the banks' read registers to the staging
registers. The read buses thus end where the spine ends, and only staging
entries and error words run on to the lanes around the region. The strip of
120 um directly above the spine, 60 um wider on each side, is held to 30%
cell density, because the read buses turn out of the spine there and fan
out to the selects. Every arrangement that put cells into the spine or the
channels' mouths overflowed more (run r11).

The two error-row macros sit side by side at the north edge above the spine,
in R0 with their pins facing south. The lanes lie in the band between the bank
array and the error row. The head FIFO and head interface sit at the east edge
above the keep-out, and the interpolator and register port sit in the
northeast beside their pins. Macros are placed only in R0 or MX.

7.3 Pins
--------

Raster pins are on the west edge, head pins (with head_clk and head_rst_n) on
the east edge, and the encoder, register port, the other clocks and resets
and the test pins on the north edge.

Up to release 2.0 the pin placer ordered the pins inside each group's span.
From release 2.1 the floorplan places every pin at release 2.0's point, with
its layer and shape, from a table written from run r27's routed DEF, and
stops on a pin outside its group's span. The abstract's pin order thus stays
that of release 2.0, which the chip's floorplan follows.

7.4 Power and routing
---------------------

Signals route on Metal1 to Metal5. The grid uses Metal1 followpins and
TopMetal1 vertical stripes (2.2 um at a 75.6 um pitch), with Metal5 stripes
(2 um at a 20 um pitch) over each SRAM, crossing its Metal4 supply pins. The
core has no Metal5 stripes of its own. Metal5 is the only signal layer that
crosses the SRAMs, and core stripes over the rails of the other net would
cut the via stacks from the rails to TopMetal1, while the static drop at
placement without them was 0.3% on VDD and 0.4% on VSS. The block's supply
pins are the TopMetal1 stripes, and TopMetal2 belongs to the chip. Static IR drop is at
most 3% per rail. The block and the chip above it are two levels whose drops
add, so the block takes half, 1.5% per rail measured from the crossings of
the chip's TopMetal2 straps, and leaves 1.5% to the chip's straps and
package.

7.5 Clock tree
--------------

The core clock enters on the north edge between the error-row macros. A
root buffer at the pin, just below the error row, drives two taps: one in
the middle of the sinks north of the bank array (gather, lanes, error row,
head FIFO, interpolator and register port), and one at the spine's north end
for the sinks in the array (the SRAM clock pins, the banks' read registers
and the raster's write path). The trunk is placed by the flow, and the tree
builder grows a balanced tree under each tap over the flops and clock gates.
The SRAMs are clocked early, each from a branch of its own, as follows.

The SRAMs' read paths bind at 130 MHz. A bank's clock-to-output with the
late derate is 6.76 to 6.89 ns at the slow corner, and its read register's
setup 0.32 to 0.38 ns, against a period of 7.692 ns less 0.26 ns of
uncertainty, while its address, control and data pins had 1.1 ns or more to
spare (run r24). Each SRAM is therefore clocked earlier than the flops by a
stated offset, counted from the mean arrival at the flops of clk to the
latest of its own clock pins: 0.5 ns for the banks and 0.4 ns for the error
row. The offset adds to the read slack and is taken from the write slack and
from hold at the read registers. The SRAMs' clock pins leave the clock net
before the tree is built. After it, each SRAM gets one sg13g2_buf_8 beside
its clock pins, fed from the buffered net of the tree (no clock gate on the
way) whose arrival brings the pins nearest to the mean arrival less the
offset, the best of eight taps tried on the stage's estimates. In the first
functional repair round after routing, an SRAM that is early by more than
0.05 ns beyond its offset on extracted wires gets a sg13g2_buf_2 (about
0.1 ns) in front of its clock pins. The project's latency check reports each
SRAM's insertion delay and offset and holds the offset to the stated figure
within 0.10 ns. The following table gives the offsets of release 2.0.

==================  =======  ===========  ===============  ================
SRAM                Stated   Tree (r27)   Routed (r27)     Routed insertion
==================  =======  ===========  ===============  ================
Bank 0              0.50     0.506        0.546            1.255 ns
Bank 1              0.50     0.500        0.444 (trimmed)  1.357 ns
Bank 2              0.50     0.510        0.490 (trimmed)  1.311 ns
Bank 3              0.50     0.501        0.495 (trimmed)  1.306 ns
Bank 4              0.50     0.550        0.499 (trimmed)  1.302 ns
Bank 5              0.50     0.485        0.476            1.324 ns
Bank 6              0.50     0.473        0.525            1.276 ns
Bank 7              0.50     0.478        0.531            1.270 ns
Error row 0         0.40     0.428        0.332            1.468 ns
Error row 1         0.40     0.407        0.409            1.392 ns
==================  =======  ===========  ===============  ================

The tree figures are the flow's own at the clock-tree stage, the routed ones
the latency check's on its own extraction at the slow corner, where the
flops' mean arrival is 1.801 ns.

The RTL's own clock gates (sg13g2_slgcp_1 behind the nde_clkgate wrapper,
377 of them) clock the gather's staging, the head FIFO's entries and the
SRAMs' read registers. Synthesis puts a further 302 gates on the RTL's
enables of four to eight registers of the core clock, and the scan swap
after the floorplan turns each into sg13g2_slgcp_1 with its test enable on
scan_en, as the wrapper's gates are wired, so that every register still
shifts. Eight is the Liberty fanout limit and the leaf cluster of the tree.
Below four, a gate and the buffer that the tree puts behind it take more
area than the multiplexers that they replace. Synthesis reads the reset
ports and test_mode as timed core-clock inputs (constraints/nde_synth.sdc),
because it puts no gate on an enable whose registers' clears it cannot time.
Layout and sign-off read the constraints of the two modes unchanged. The
reg_clk and head_clk registers, the held words of the register-port
crossing and enables of fewer than four bits keep their multiplexers. Of the
7,210 core-clock registers, 5,777 are behind a gate (release 1.0: 3,776).
The sky130 reference infers gates on the same enables with
sky130_fd_sc_hd__dlclkp_1, which has no test enable because the reference
has no scan. Its gated registers differ from IHP's only in the nine bits of
the head FIFO's write pointer (port record 3).

The spare flops of section 7.8 are sinks of the tree as well. With them the
builder's own bound held 0.425 ns of skew on the routed layout of release
1.2's base, over the limit below. A tighter bound for the builder (0.08 ns)
and two other places for the spare flops each left the global route with
300 or more edges over capacity. The first functional repair round after
routing therefore balances the tree on extracted wires: each leaf whose
earliest flop lies more than 0.34 ns before the latest flop gets a
sg13g2_buf_4 in front of its flops (38 leaves in the base of release 1.2).

Each gate is moved to the middle of the registers that it clocks before the
tree is built, because a gate stands beside its enable logic after
placement. The gather region of section 7.2 holds the placement only and is
removed before the tree, since a region admits no clock buffer.

The tree is built from the cells in the following table, with their counts
on the three clocks in run r20 (release 1.0 in brackets).

===============  ==============================================  ===============
Cell             Use                                             r20 (r17)
===============  ==============================================  ===============
sg13g2_buf_16    Root, taps, long wires and heavy loads            661
sg13g2_buf_8     Inner buffers and leaves, sized by load           344
sg13g2_buf_4     Inner buffers and leaves, sized by load           991
Total                                                            1,996 (1,661)
===============  ==============================================  ===============

The tree grew by 335 buffers because it puts a buffer behind most of the new
gates, whose drive is that of a size-1 cell.

A leaf drives at most eight sinks, IHP's Liberty fanout limit, spread over at
most 100 um, so that its wire loads it no more than its eight clock pins
(0.02 pF).

Insertion delay is the latest arrival of clk at the slow corner with the
late derate, counted to every flop and SRAM clock pin. It is at most
3.0 ns, the budget of the chip top. Skew is the latest less the earliest
arrival over the flops of clk, and is at most 0.40 ns. The port registers
are among these flops, and sign-off holds their skew to 0.5 ns, so 0.1 ns is
left for routing and extraction. Clock gate pins are not counted, because
their enables are timed as clock gating checks. The project's latency check
measures both on a clock-tree or routed DEF.

The tree of run r12, measured at the clock-tree stage of commit 4cb1bc1 on
estimated wires, gave the figures in the following table.

==================================  ===============  ===================
Figure                              Limit            r12
==================================  ===============  ===================
Clock buffers on clk                                 2,005
Cells from the pin to each sink                      11, gate included
Insertion delay to flops            at most 3.0 ns   2.120 to 2.368 ns
Insertion delay to SRAMs            at most 3.0 ns   2.058 to 2.235 ns
Margin of insertion delay to limit                   0.632 ns
Skew over the flops                 at most 0.40 ns  0.248 ns
Setup slack after the tree, slow    at least 0       +0.799 ns
Hold slack after the tree, fast     at least 0       +0.102 ns
==================================  ===============  ===================

On the routed layout of release 1.1 (run r20) the project's latency check
read 1.664 to 1.999 ns to the flops, 1.607 to 1.778 ns to the SRAMs and
0.335 ns of skew (release 1.0, run r17: 1.654 to 2.005 ns, 1.593 to 1.846 ns
and 0.351 ns).
On the routed layout of release 2.0 (run r27) it read 1.667 to 1.982 ns to
the flops, 1.255 to 1.468 ns to the SRAMs, with their offsets above, and
0.315 ns of skew.

7.6 Size
--------

The customer's estimate was about 31,000 placed cells. The planned size is
corrected to the placed cells of the routed layout, counted by kind in the
following table (``make kinds``, fill and tap cells aside). Release 1.2's
base differs from release 1.1 by its spare cells, their ties and the clock
balance buffers of section 7.5.

==================  ========  ========  ========  ========  ==========================================
Kind                r27       r22       r20       r17       Note
==================  ========  ========  ========  ========  ==========================================
Macros              10        10        10        10        eight banks and two error-row macros
Registers           7,900     7,357     7,357     7,357     all scan flops
Clock gates         680       615       615       313       the RTL's gates and those put in by
                                                            synthesis (section 7.5)
Logic               21,062    20,186    20,161    22,964    synthesized cells
Spare cells         560       560                           35 modules of section 7.8
Tie cells           860       766       592       2,170     shared, at most eight loads each
Clock tree          2,072     2,069     1,996     1,661     buffers of the three clocks, and the
                                                            SRAM branches in r27
Repair              9,836     9,763     9,712     9,906     fanout trees, buffers and resized cells
                                                            of timing, slew, capacitance and hold
Antenna diodes      4         12        12        3
Total               42,984    41,338    40,455    44,384
==================  ========  ========  ========  ========  ==========================================

Run r27 is release 2.0 at 130 MHz, with the 320-entry head FIFO, the drain
and the ports' wait after a core reset. It placed 38,170 cells before the
clock tree, of which 7,089 were repair cells, against 8,725 in the trial
(run r24), because the scan chains no longer cross the die (section 5).

Logic, registers and clock gates, 28,158 cells in r22, match the estimate.
Of the repair cells, about 2,900 are the trees of scan_en and the core
reset, which reach 13,057 register and gate pins under the Liberty fanout
limit of 8, and no cell is added or removed to reach a size. The spares
take 174 tie cells more, at eight inputs a tie.

7.7 Repair and margins
----------------------

The flow times every stage as sign-off does. The kit's extraction rules are
nominal, and sign-off reads the slow corner's wire capacitance 12% above them
and the fast corner's 12% below, so the flow's wire estimates and its
extracted wires carry the same scale at each corner, with the technology
LEF's cut resistances. On the routed layout of release 1.0 the flow's
extraction, so scaled, read the 200 worst setup ends 0.04 to 0.16 ns later
than sign-off and was at most 0.045 ns kinder on setup and 0.021 ns on hold
at any end. The margins of the following table rest on those figures.

=======================  ========  ========  =========================================
Margin                   1.1       1.0       Reason
=======================  ========  ========  =========================================
Setup, tree and route    0.10 ns   0.30 ns   wires not yet routed
Setup, routed ECO        0.10 ns   0.40 ns   0.045 ns kinder, sign-off's aim 0.05 ns
Hold, tree and ECO       0.075 ns  0.10 ns   0.021 ns kinder, sign-off's aim 0.05 ns
=======================  ========  ========  =========================================

Slew, capacitance and fanout are repaired to the Liberty limits and no
tighter: 2.507 ns of slew on cell inputs and 0.595 ns on SRAM inputs at the
slow corner, each output pin's own capacitance limit (0.3 pF for a size-1
cell, 0.064 pF on the bank SRAMs' read data, held by the constraints), and a
fanout of 8. Nets of more than 64 sinks (scan_en, the core reset, the head
FIFO's write word and 20 more) get fanout trees before the repair: the sinks
are split by halves along the longer side of their box into groups of eight,
each under a buffer at its middle, level by level.

Unused SRAM pins and the reset pins of registers without a reset share tie
cells. A tie cell holds at most eight pins, the Liberty fanout limit. The
SRAM pins of one macro are taken in order along its edge over at most 80 um,
which holds eight bit masks at their 11.24 um pitch, and the register pins
in boxes of 80 um half perimeter. A tie net is held to 150 um of routed
wire, three quarters of the 200 um at which a Metal2 wire (0.2 um wide) left
floating above one pin's 0.2 um2 gate would reach the kit's antenna ratio of
200. The project's ties check holds both bounds on the placed and routed
layouts.

7.8 Spare cells
---------------

The base layers carry spare cells, so that a functional fix after tape-out
can be made in the metal masks alone. The spares are planned from the
synthesized netlist of release 1.1 and not for a particular fix. Counted over
the fan-in logic of the registers of the control units (gather outside the
lanes, raster, register port, interpolator and head FIFO control), the most
used functions are a22oi (26%), nor2 (10%), inv (9%), nand2 (8%), o21ai (8%),
a21oi (7%), xnor2 (5%), buf (4%), nand4 (4%) and xor2 (3%), of 13,658
cells. A spare module holds the following cells, with a multiplexer added for
enables and a buffer of size 2 for the longer wires of a patch.

==================  =====  ==========================================
Cell                Count  Use
==================  =====  ==========================================
sg13g2_nand2_1      2      two-input NAND
sg13g2_nor2_1       2      two-input NOR
sg13g2_inv_1        2      inverters
sg13g2_nand3_1      1      wider terms and decodes
sg13g2_a21oi_1      1      AND-OR-invert
sg13g2_o21ai_1      1      OR-AND-invert
sg13g2_a22oi_1      1      AND-OR-invert, two pairs
sg13g2_xor2_1       1      counters and compares
sg13g2_xnor2_1      1      counters and compares
sg13g2_mux2_1       1      enables and selects
sg13g2_buf_2        1      long patch wires
sg13g2_sdfrbpq_1    2      new state, with asynchronous reset
Total               16
==================  =====  ==========================================

The block carries 35 modules, 560 cells, 2.0% of the 28,133 logic cells,
registers and clock gates of release 1.1. They are spread over a grid of
300 um on the core. Each tile takes a share of the modules by the number of
logic cells that global placement put in it (largest remainder), and a tile
with several modules splits its logic along x and puts one module at the
middle of each part. Dense logic thus gets more spares, and a fix in the
lanes or the gather finds them near its cone. The grid keeps every logic
cell within about 300 um of a module. That is the wire that a patch may
need between modules. At the slow corner 300 um of routed wire carries
about 63 fF (0.21 fF/um in the extraction of run r22), and a size-1 spare
drives it with one input pin in 0.42 ns (inv_1), 0.59 ns (nand2_1) or
0.87 ns with 1.0 ns of output slew (o21ai_1), and buf_2 in 0.32 ns, from
the Liberty tables at 0.2 ns of input slew. The estimate of 0.2 ns made
when the spares were planned was two to four times too low. A hop between
modules therefore belongs on a path with a nanosecond or more of slack,
and a late input must meet the patch in the module next to the logic that
it feeds. The modules are placed after global placement and scan
stitching, so no module stands in the keep-out or on a macro, and the
legalizer moves each cell to the nearest free site.

Every spare input is tied low through the shared tie cells of section 7.7,
within the same bounds of eight loads, 80 um and 150 um of wire, and every
output is left open. The logic spares are kept from repair, resizing and
removal. The spare flops are kept free, because the tree builder stops on a
flop that may not be changed, and they are sinks of the core clock's tree
like any other flop. Their data, scan data, scan enable and reset pins are
tied low, so a spare flop is held in reset and draws only its clock pin's
power. The spare flops join no scan chain, and a flop that a fix takes
stays off the chains. Its state is then neither set nor read by the
tester, and the faults that only it observes are lost to scan coverage.

Cell names begin with ``spare_`` and give the tile and module
(``spare_c3r2_0_nand2_0`` is the first NAND of module 0 in column 3, row 2).
``make kinds``, the cell account and the size table of section 7.6 count
them as a kind of their own, and the utilization of section 7.1 includes
them.

In release 1.2 the fix of the drain missed setup at raster_ready by 3.44
ns. One o21ai_1 drove 1,332 um of wire (280 fF) between two modules 586
um apart, because the router took detours around the held wires, and
every base net that the patch tapped was routed again whole (net2468 grew
from 356 um to 2,621 um). Release 1.3 closes the same fix on the same
spares (run r23). Tapped base nets keep their wires and gain short
branches, the patch meets raster_ready ahead of the base's inverter and
buffer that drive the flop's long wire, and the late input enters the
last gates in the module beside that logic. The plan itself is unchanged.
