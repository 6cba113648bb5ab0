.. ===========================================================================
.. interface.rst : ports, registers and ordering rules
.. ===========================================================================

================================
Nozzle Data Engine Interface
================================

1. Ports
========

This specification covers release 2.0, which runs the core clock at
130 MHz (115 MHz in the 1.x releases), deepens the head FIFO and adds the
FIFO_DEPTH register. Release 1.2, a metal-only ECO of release 1.1, added the
raster drain (section 4.5). The ports are the same in every release. Where an
older release differs, the section says so.

The figures of this specification hold with the core clock at 130 MHz, at
which release 2.x is signed off, and at 115 MHz, the clock of the
requirements. Figures in clk cycles are the same at both clocks. Where a
figure depends on the ratio of clk to head_clk, its value at 115 MHz is
given beside it, and section 3.7 of the specification derives both.

The engine has the ports in the following table. Every input is sampled and
every output is driven on the rising edge of the clock named beside it.

==================  =====  ======  ========  ==================================================
Port                Dir    Width   Clock     Function
==================  =====  ======  ========  ==================================================
clk                 in     1                 Core clock, 130 or 115 MHz
rst_n               in     1       (async)   Core reset, active low
head_clk            in     1                 Head-fire clock, 60 MHz
head_rst_n          in     1       (async)   Head-side reset, active low
reg_clk             in     1                 Housekeeping clock, 20 MHz
reg_rst_n           in     1       (async)   Register-side reset, active low
raster_valid        in     1       clk       Raster word offered
raster_data         in     64      clk       Raster word, eight pixels
raster_ready        out    1       clk       Raster word taken when valid is also high
enc_tick            in     1       clk       Encoder tick, one cycle high
reg_req             in     1       reg_clk   Register request
reg_wr              in     1       reg_clk   1 for a write
reg_addr            in     12      reg_clk   Byte address (bits 1 and 0 ignored)
reg_wdata           in     32      reg_clk   Write data
reg_ack             out    1       reg_clk   Register acknowledge
reg_rdata           out    32      reg_clk   Read data, valid while reg_ack is high
head_valid          out    1       head_clk  Head word offered
head_data           out    8       head_clk  Drop sizes of one position in four segments
head_last           out    1       head_clk  Last word of a line
head_ready          in     1       head_clk  Head word taken when valid is also high
test_mode           in     1       static    Reset synchronizer bypass for test
scan_en             in     1       static    Scan shift enable and clock-gate test enable
scan_in             in     8       chain     Scan chain inputs
scan_out            out    8       chain     Scan chain outputs
==================  =====  ======  ========  ==================================================

In functional mode test_mode and scan_en are 0.

2. Transfers
============

2.1 Raster port
---------------

A word moves when raster_valid and raster_ready are both high at a rising
edge of clk. raster_data must be stable while raster_valid is high and the
word has not moved. A line is 256 words, counted from a core reset or START.
The image pipeline sends a line in 256 cycles. raster_ready is low during a
core reset, until the error-row clear that follows it has ended (section 5), while no print is
running and no drain is open, and while the raster is a line ahead of the
line start. During a drain raster_ready stays high until the ended print's
last line has been taken. Within a
line it falls only when gather reads take the bank that the raster writes,
which happens only while a row reads a line of that bank, and can stretch the
line to 512 cycles. Between the lines of a print it falls only while the
raster is a line ahead of the line start. Because the raster holds two words
ahead of its bank writes, reads of one line's bank can also hold the first
words of the next line. The reads that follow a line start take the bank
that the raster writes for at most 12 cycles in a row, and later reads for
at most 4, so these words wait for up to 12 cycles. Otherwise a line sent
without gaps takes exactly 256 cycles.

The image pipeline runs on the core clock and its reset. After rst_n, both
start at a line boundary, so a core reset in mid-line costs that line's
framing only until the pipeline restarts its line.

2.2 Encoder tick
----------------

enc_tick is high for one cycle for each encoder tick. Ticks must be at least
two cycles apart.

2.3 Register port
-----------------

The register port uses a four-phase handshake on reg_clk:

#. The host raises reg_req with reg_wr, reg_addr and reg_wdata, and holds all
   four stable.
#. The engine performs the access and raises reg_ack. For a read, reg_rdata
   is valid while reg_ack is high. For a write, reg_rdata is 0.
#. The host lowers reg_req.
#. The engine lowers reg_ack. The host may raise reg_req again once reg_ack
   is low.

An ordinary access takes at most 5 reg_clk cycles from reg_req to reg_ack,
so reg_ack is high at the latest at the fifth rising edge of reg_clk after
the first one at which reg_req is high. With the core clock at 115 MHz or
more it takes 4. The fifth cycle is needed only with a slower core clock,
such as the 80 MHz of the sky130 reference. An access whose reg_req is high
before the fourth rising edge of reg_clk after reg_rst_n rises is taken at
that edge, so it takes up to 3 cycles more.
A dead-flag access also waits for the error row (section 4.1).

2.4 Head port
-------------

A word moves when head_valid and head_ready are both high at a rising edge of
head_clk. head_data and head_last are stable while head_valid is high and the
word has not moved. Every line is 512 words, with head_last on word 511.
With four lanes the head side may hold head_ready low for up to 31 head_clk
cycles a line without holding the lanes, so the line bound of 576 cycles
holds. With two lanes the figure is 11 head_clk cycles. At a core clock of
115 MHz the figures are 62 and 52 head_clk cycles. Longer pauses fill
the FIFO and stall the lanes, which delays the end of the line and makes
later strobes wait.

From a line's first word to word 511 head_valid stays high, except with two
lanes at 115 MHz. Those lanes write 57.5 M words a second against the head
side's 60 M, so head_valid falls between words for about 22 head_clk cycles
a line, and a line takes about 8.9 us in place of 8.53 us.

3. Registers
============

The registers are 32 bits wide and sit in the core clock domain. The map is in
the following table. Unused bits read as 0 and ignore writes. An address that
is not in the map reads as 0, ignores writes and is acknowledged.

===============  ===========  =====  ===========  ================================================
Address          Name         Type   Reset        Contents
===============  ===========  =====  ===========  ================================================
0x000            ID           RO     0x4E440404   [31:16] 0x4E44, [15:8] version 4, [7:0] LANES
0x004            CTRL         RW     0x00000003   [0] COMP_EN, [1] DIFF_EN
0x008            CMD          WO     0            [0] START (reads 0)
0x00C            PRINT_LEN    RW     0            [15:0] print length P in lines
0x010            LINE_PITCH   RW     0x00000100   [15:0] encoder ticks a line, Q8.8
0x014            DELAYS       RW     0            [4r+3:4r] delay of row r (0 to 14)
0x018            LEVELS       RW     0xFFAA5500   [8k+7:8k] drop level L(k)
0x01C            STATUS       mixed  0            See below
0x020            LINE_COUNT   RO     0            [15:0] line starts in this print
0x024            DROP_COUNT   RO     0            [15:0] strobes dropped in this print
0x028            LATE_COUNT   RO     0            [15:0] late lines in this print
0x02C            ENC_PERIOD   RO     0x0000FFFF   [15:0] encoder period T in core cycles
0x030            LINE_TIME    RW1C   0            [15:0] longest line time since cleared
0x034            LATENCY      RO     0            [15:0] latency of the last line
0x038            FIFO_PEAK    RW1C   0            [8:0] highest head FIFO fill since cleared
0x03C            FIFO_DEPTH   RO     0x00000140   [15:0] head FIFO entries
0x800 to 0xFFC   FLAGS        RW     0            [3:0] dead flags of position (addr - 0x800) / 4
===============  ===========  =====  ===========  ================================================

The ID register's low byte is LANES (0x04 or 0x02). The version field reads
4 in releases 2.1 and 2.2, 3 in release 2.0, 2 in releases 1.2 and 1.3, and 1 in
releases 1.1 and 1.0.
FIFO_DEPTH reads 320 (0x140) with four lanes and 64 (0x40) with two. Earlier
releases read 0 at its address, since their FIFO had 256 or 16 entries and no
such register.

A write of 15 to a delay field stores 14. DELAYS, LEVELS and CTRL are sampled
at each line start, so a write during a line takes effect at the next one.
PRINT_LEN and LINE_PITCH are sampled at START. A write to LINE_PITCH during a
print takes effect at the next START.

CMD.START starts a print when no print is running and PRINT_LEN is not 0.
Otherwise it is ignored. A START during a drain is held until the drain ends
(section 4.5), and a START during the head FIFO's flush after a core reset is
held until the flush ends (section 5). START clears LINE_COUNT, DROP_COUNT, LATE_COUNT, the
sixteen complete flags and the raster's line and word counters.

The STATUS register has the following bits.

=====  ===============  =====  ====================================================
Bit    Name             Type   Meaning
=====  ===============  =====  ====================================================
0      BUSY             RO     A print is running, or a START is held for the drain or the flush
1      LINE_ACTIVE      RO     A line is in progress
2      DRAIN            RO     Lines of the ended print are being taken and discarded
3      FLUSH            RO     The head FIFO's flush after a core reset has not ended
8      STROBE_WAITED    W1C    A strobe arrived while a line was in progress
9      STROBE_DROPPED   W1C    A strobe was dropped
10     LATE_LINE        W1C    A line was incomplete at its own line start
11     FLAG_TIMEOUT     W1C    A flag access timed out and had no effect
=====  ===============  =====  ====================================================

DRAIN is new in release 1.2 and reads 0 in releases 1.1 and 1.0. FLUSH is
new in release 2.1 and reads 0 in earlier releases. A sticky
bit that is set by an event in the same cycle as a write of 1 stays
set. LINE_COUNT, DROP_COUNT and LATE_COUNT saturate at 0xFFFF. At the end of
a print LINE_COUNT and DROP_COUNT add up to ``P + 14``, one for each line
number, unless one of them has saturated.

LINE_TIME is the longest number of core cycles from a line start to the
writing of the line's last word into the head FIFO, or its discarding after a
head reset. LATENCY is the number of core cycles from the last line start to
the writing of that line's first word into the head FIFO. LINE_TIME and
LATENCY saturate at 0xFFFF. FIFO_PEAK is the
highest number of words that the core side has seen in the head FIFO, not
counting words left from before a reset, so after a core reset it reads 0
until a word is written. Writing
any value to LINE_TIME or FIFO_PEAK clears it. A measurement in the same cycle
as the clear is kept.

The FLAGS window holds one register for each position ``p`` from 0 to 511.
Bit ``s`` is the dead flag of nozzle ``512 s + p``. A write replaces all four
flags of the position, and the down errors are kept.

4. Ordering rules
=================

4.1 Flag access and line start
------------------------------

A flag access is served only when no line is in progress, and is in flight
for 3 cycles: read, capture and write. A line does not start while an access
is requested, reading or capturing, and it can start in the access's write
cycle. An access counts as arrived once it is requested at the error row,
at most 5 clk cycles after the first rising edge of reg_clk at which reg_req
is high. It arrives after 4 cycles unless the register port's synchronizer
takes a cycle more. The outcomes are as follows:

* An access that is requested or in flight when a strobe arrives finishes
  first. The line starts up to 3 cycles later and uses the new flags.
* An access that arrives during a line, or while a strobe is waiting, waits
  for the end of the line. It is then served before the next line starts, and
  that line uses the new flags.
* Every line uses either all old or all new flags of a position. A line that
  starts after the access has arrived uses the new flags, unless the access
  times out. A line that starts before reg_req rises uses the old flags. For
  a line that starts between the two the order is free.
* An access that has waited 2,434 core cycles is acknowledged without effect.
  A read then returns 0. FLAG_TIMEOUT is set. An access that may start in the
  cycle in which its count reaches 2,434 is served instead.
* An access that a register-side reset cuts short while it waits is
  withdrawn and has no effect (section 5), so the next access waits only for
  its own turn.

4.2 Bank reads and raster writes
--------------------------------

Bank reads take priority over raster writes on the same bank. A read and a
write never meet on one address, because the raster only writes the slot that
no row reads. The order of a read and a write on different addresses is
free, and neither changes the other's data. The raster can be held to half of
one bank's cycles, which bounds its line at 512 cycles. A raster write that
waits also holds the words behind it, the first words of the next line
included (section 2.1).

4.3 Strobes
-----------

A strobe during a line waits for the line's end, and a further one is
dropped (section 2.8 of the specification). Every strobe of a print takes the
next line number, also when it waits or is dropped, so a dropped strobe leaves
a gap in the numbers of the line starts and later lines stay in step with the
encoder. Strobes while no print is running and after number ``P + 13`` has
been taken are ignored. START during a print is ignored.

4.5 Drain and START
-------------------

A print can end with fewer than ``P`` raster lines taken, when its final
strobes are dropped or the image pipeline is late. In release 1.2 the raster
then takes the rest of the print's ``P`` lines, from the word at which it
stopped, and discards them. DRAIN reads 1 from the end of the print until
the cycle after the last word of line ``P - 1`` has been taken. raster_ready
is low in the cycle after a drained line's last word is offered and in the
cycle after it is taken. The next
print therefore begins with its own first line, and the controller needs no
reset between prints. A print that takes all its lines before it ends has no
drain and runs as in release 1.1.

The outcomes where the drain meets another event are given in the following
table.

======================================  ==============================================================
Event                                   Outcome
======================================  ==============================================================
START during the drain                  Acknowledged and held. It acts as a START written two
                                        cycles after the last drained word is taken, with PRINT_LEN
                                        and LINE_PITCH as they then stand. It sets D (section 2.7
                                        of the specification) at the third rising edge of clk after
                                        the one at which the last drained word is taken, so a tick
                                        sampled at that edge is the print's first. A register write
                                        in the cycle in which it would act holds it one cycle more.
                                        STATUS reads BUSY 1 from the write on. A further START
                                        changes nothing.
START after the drain                   Starts the print at once, as in release 1.1.
PRINT_LEN written during the drain      The drain still takes the ended print's lines. A held START
                                        is cancelled when PRINT_LEN is 0 in any cycle before it acts,
                                        and BUSY then reads 0.
raster_valid low during the drain       The drain waits with raster_ready high and DRAIN set, for as
                                        long as the pipeline needs. There is no time limit.
Core reset (rst_n) during the drain     The drain ends and a held START is cancelled. The image
                                        pipeline is reset with the engine (section 2.1).
Register access in the first cycle      Served after the error-row clear (section 5). STATUS reads 0
after that reset                        in bits 2 to 0, and FLUSH as the flush then stands.
Strobes during the drain                Ignored, as every strobe while no print is running.
======================================  ==============================================================

The order of a START write and the last drained word is free. In both orders
the print starts after the drain with its own first line.

Releases 1.1 and 1.0 have no drain. Their raster_ready falls when the print
ends, the untaken lines stay in the image pipeline, and the next START would
take them as its first lines. With those releases the controller must reset
the engine and the image pipeline with rst_n before the next START after a
print that reports dropped strobes in its last 16 lines.

4.4 Register writes during a line
---------------------------------

CTRL, DELAYS and LEVELS written during a line act from the next line start.
A write in the same cycle as a line start acts from that line.

5. Resets
=========

Each clock domain has its own reset. Each reset is asserted asynchronously
and released through a two-flop synchronizer, so the logic leaves reset two
cycles of its clock after the port rises. The table gives what a reset of one
domain alone does.

===============  ==================================================================
Reset            Outcome
===============  ==================================================================
rst_n            Every core register returns to its reset value and the print
                 stops. A drain ends, and a START held for it is cancelled.
                 The register and raster ports accept nothing until the
                 error-row clear has ended, 514 clk cycles after rst_n rises.
                 A register request that is pending waits and is then served. The head side is not reset.
                 The line open at the head port is sent on as a run of its own
                 words from its start (a word on offer, and those that cross
                 before the head side sees the reset, at most 5 words after
                 rst_n falls, or 6 on the sky130 reference at 80 MHz), then
                 zero words (no drops) up to word 511 with head_last. That line can be the one the reset cut or an earlier
                 one whose tail was still in the FIFO. The other words left in
                 the FIFO are discarded. The words of a new print wait behind
                 the completed line.
head_rst_n       head_valid is low, and the head side's word count restarts at
                 word 0. The words left in the FIFO are discarded. The core side
                 discards the rest of the current line, and the lanes finish it
                 without stalling, so the error row stays in step. Output resumes
                 at the first line start after the head side has left reset and
                 the flush that follows it has ended. The flush reads out the
                 N words left in the FIFO in about N + 4 head_clk cycles from
                 head_rst_n falling. If the reset lasts longer, the flush ends
                 at most 10 head_clk cycles after head_rst_n rises (12 on the
                 sky130 reference at 80 MHz). After a shorter reset it ends
                 about N + 10 head_clk cycles after head_rst_n falls (N + 13
                 on the sky130 reference).
reg_rst_n        reg_ack drops and the handshake returns to idle. The core
                 completes an access in flight without acknowledging it. A
                 flag access still waiting for the end of a line when the
                 reset reaches the core side is withdrawn instead and has no
                 effect. One that starts or times out in that cycle is
                 completed as an access in flight, and its time-out sets
                 FLAG_TIMEOUT.
===============  ==================================================================

A register access that is pending when rst_n falls ends in one of two ways.
If the core's acknowledge has already reached the register side, reg_ack
rises at the latest at the second rising edge of reg_clk after rst_n falls.
The access was performed before the reset, so a read returns the value read
then, and a written register is returned to its reset value by the reset.
Otherwise the register side keeps the request, and the access is performed,
or performed again, after the clear. A START performed again is ignored,
since the reset has set PRINT_LEN to 0.

rst_n and head_rst_n must be asserted together at power-up, which clears the
head FIFO's pointers. A reset of one side alone empties the FIFO through a
flush handshake between the two sides (section 3.7 of the specification). The
head port thus receives whole lines of 512 words, with head_last on word 511,
whatever the core resets. head_valid, head_data and head_last change only on
rising edges of head_clk, except when head_rst_n clears them.

After a core reset the register and raster ports open when the error-row
clear has ended, 514 clk cycles after rst_n rises, whatever head_clk and the
head side do. The reset also starts a flush of the head FIFO, which reads out
the ``N`` words left at one a head_clk cycle and ends about ``N + 10``
head_clk cycles after rst_n falls. STATUS.FLUSH reads 1 until it has ended.
A START written while FLUSH is 1 is acknowledged and held, as a START during
a drain is (section 4.5). BUSY reads 1 from the write on, a PRINT_LEN of 0
written before it acts cancels it, and a register write in the cycle in which
it would act holds it one cycle more. It acts in the cycle after FLUSH falls,
so the print's first strobe, line start and raster line come after the flush,
and every line of the print reaches the head port whole. With a full FIFO of
320 words and a short reset a START can be held for up to about 200 clk
cycles after the ports open, or about 120 at 115 MHz.

A head reset during the flush keeps FLUSH at 1 until the head side is out of
reset and the flush that follows its release has ended. A START held then
waits for that flush too, so the print's first line is not discarded. A
START written while the head side is in reset is not held: the print runs,
and the head_rst_n rule of the table applies to its lines. The flush needs
head_clk, also with an empty FIFO. If head_clk is stopped while the head side
is out of reset, FLUSH stays 1 after a core reset until head_clk runs again,
while register reads and writes are served and a START is held. In release
2.0 both ports waited for the flush as well, so a core reset with head_clk
stopped closed the register port until head_clk ran again or head_rst_n was
asserted.

The first cycle after each reset ends is served as follows. A register request
that is high then is served, after the error-row clear for a core reset. A raster word
offered in the first cycle after the clear is taken if a print is running.
Apart from the zero words that complete a line cut by a core reset, the head
side offers no word until a line starts.

6. Port timing
==============

Port budgets count from the mean clock arrival at the registers of the port's
clock. The budgets in functional mode are given in the following table.

=================================================  ========  ==========  ===========
Ports                                              Clock     Input (ns)  Output (ns)
=================================================  ========  ==========  ===========
raster_valid, raster_data, raster_ready            clk       3.5         3.5
enc_tick                                           clk       4.8
reg_req, reg_wr, reg_addr, reg_wdata               reg_clk   20.0
reg_ack, reg_rdata                                 reg_clk               20.0
head_ready                                         head_clk  7.5
head_valid, head_data, head_last                   head_clk              7.5
scan_in, scan_out                                  clk       3.85        3.85
=================================================  ========  ==========  ===========

The specification gives no budget for raster_ready or head_ready, so each
takes its interface's other direction. The encoder tick has the larger budget
because the motion block sits across the die. In shift mode every clock runs
at 50 ns and every port has 20 ns of the period. Every input is driven by
sg13g2_buf_4 (sky130_fd_sc_hd__buf_4 on the reference), and every output
drives 20 fF. The resets are asynchronous and have no budget. On the sky130
reference the core clock is 12.5 ns and the scan ports have 6.25 ns.
