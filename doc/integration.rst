.. ===========================================================================
.. integration.rst : notes for placing nde in the chip top
.. ===========================================================================

=======================================
Nozzle Data Engine Integration Notes
=======================================

1. Block
========

The nozzle data engine is delivered as one flat hard block, ``nde``, with the
top module ``nde_top``, on IHP SG13G2. The chip carries four instances, one
for each ink channel. The block contains ten SRAM macros. Its timing target
is 130 MHz from release 2.0 (115 MHz in the 1.x releases) at the slow
corner (1.08 V, 125 C) with 5% on-chip variation, and
hold is also met at the fast corner. The chip may also run the core clock
at 115 MHz, the clock of the requirements. The block's function holds at
both clocks, and the figures that depend on the clock, among them the head
side's pause allowance of section 4, are given for each.

Release 2.3 is release 2.2's RTL laid out again with a flow whose setup
repair after the clock tree and on the global routes keeps the slack of
paths that already meet instead of downsizing their cells and removing
their buffers. It has the outline, keep-out and pins of releases 2.0 to
2.2, so a chip floorplanned on any of their abstracts takes release 2.3's
as it is. Its figures come from run r37, the clean build of commit 688a3bc
(``runs/r37_release23.rst``). Sign-off passed on that build, and so did
every one of the project's scripts.

Release 2.2 mends three faults of the register port across resets
(interface specification, section 5). A read whose acknowledge has reached
the register side when rst_n falls returns the value read before the
reset, FIFO_PEAK reads 0 after a core reset until a word is written, and a
flag access still waiting when reg_rst_n falls is withdrawn. The ID
register's version field still reads 4. Its layout, run r35 on release
2.1's floorplan, routed at 51.47% utilization, under the band that the
project's utilization check allows, and release 2.3 replaces it.

Release 2.1 changes the register port's wait after a core reset and the
flag access's hold of a line start (section 4), and is laid out again on
release 2.0's floorplan. Its abstract has release 2.0's outline, keep-out
and pins: every pin stands at the same point with the same shape, so the
pin order is unchanged and a chip floorplanned on release 2.0's abstract
takes release 2.1's as it is. Its figures come from run r34, the clean
build that was signed off (``runs/r34_release21.rst``).

Release 2.0 runs the core clock at 130 MHz (7.692 ns) with every other
target unchanged, and has a head FIFO of 320 entries, the drain in its RTL
and the ports' wait for the FIFO's flush after a core reset. Its outline is
2,959.68 by 1,848.42 um, so every pin coordinate, the keep-out and the feed
points moved from release 1.3's. Its figures come from run r27
(``runs/r27_release20.rst``). The clock and pin budgets of sections 2 and 3
are those of releases 2.0 to 2.3.

The outline is sized for 52% utilization, counted as cell and macro area
over the core less the keep-out, with an aspect ratio of 1.6. The figures
of release 2.3 (run r37), release 2.2 (run r35), release 2.1 (run r34),
release 2.0 (run r27) and of the layouts handed over as release 1.0 (clean
build of run r17), release 1.1 (run r21), release 1.2 (run r22, the base
with spare cells and its metal-only fix) and release 1.3 (run r23, the same
base and the fix closed at sign-off), all of the frozen RTL of commit
22d8250 and releases 1.2 and 1.3 with its patch, are given in the following
table. Release 1.1 recovered cell area, so its outline is smaller, and
every pin coordinate, the keep-out and the feed points moved with it.
Releases 1.2 and 1.3 keep release 1.1's outline, pins, keep-out and feed
points. Release 1.2's fix missed setup by 3.44 ns at the slow corner and
must not be used; release 1.3's fix replaces it on the same base, and its
figures are those of release 1.2's column but for the timing of section 3
and the spares of section 9.

==========================  ==========================  ==========================  ==========================  ==========================  ==========================  ==========================  ==========================
Item                        Release 2.3 (r37)           Release 2.2 (r35)           Release 2.1 (r34)           Release 2.0 (r27)           Releases 1.2 and 1.3        Release 1.1 (r21)           Release 1.0 (r17)
==========================  ==========================  ==========================  ==========================  ==========================  ==========================  ==========================  ==========================
Width                       2,959.68 um                 2,959.68 um                 2,959.68 um                 2,959.68 um                 2,914.08 um                 2,914.08 um                 2,932.32 um
Height                      1,848.42 um                 1,848.42 um                 1,848.42 um                 1,848.42 um                 1,821.96 um                 1,821.96 um                 1,833.30 um
Die area                    5.471 mm2                   5.471 mm2                   5.471 mm2                   5.471 mm2                   5.309 mm2                   5.309 mm2                   5.376 mm2
Fuse-bank keep-out          719.52 x 1,141.56 um        719.52 x 1,141.56 um        719.52 x 1,141.56 um        719.52 x 1,141.56 um        708.00 x 1,122.66 um        708.00 x 1,122.66 um        712.80 x 1,130.22 um
Utilization                 51.85% routed               51.47% routed               51.68% routed               51.76% routed               52.34% routed               52.11% routed               51.78% routed
Cells                       42,494 placed, 560 of them  41,556 placed, 560 of them  42,233 placed, 560 of them  42,984 placed, 560 of them  41,338 placed, 560 of them  40,445 placed, fill aside   44,374 placed, fill aside
                            spare, fill aside           spare, fill aside           spare, fill aside           spare, fill aside           spare, fill aside
Macros                      10                          10                          10                          10                          10                          10                          10
==========================  ==========================  ==========================  ==========================  ==========================  ==========================  ==========================  ==========================

The project's utilization check allows 51.5% to 52.5% on the routed
layout, and release 2.3 meets it at 51.85%. On the same outline the timing
repair of release 2.3 added 9,182 cells, against 8,290 in release 2.2 and
9,293 in release 2.1 (``make kinds``).

The keep-out is narrower than it is tall (0.63 to 1), because its width sets
the width of the routing spine between the bank columns.

2. Pins
=======

Pins are placed on the west, north and east edges. The south edge and the
edges of the keep-out carry none, so the head pins on the east edge lie north
of the keep-out. The pin groups and their budgets in functional mode are
listed in the following table. A budget is the share of the period that the
chip may use outside the block.

================  ======================================  =====  ========  ==========  ==========
Group             Ports                                   Edge   Clock     Input       Output
================  ======================================  =====  ========  ==========  ==========
Raster            raster_valid, raster_data[63:0],        West   clk       3.5 ns      3.5 ns
                  raster_ready
Encoder           enc_tick                                North  clk       4.8 ns
Register          reg_req, reg_wr, reg_addr[11:0],        North  reg_clk   20 ns       20 ns
                  reg_wdata[31:0], reg_ack,
                  reg_rdata[31:0]
Head              head_valid, head_data[7:0],             East   head_clk  7.5 ns      7.5 ns
                  head_last, head_ready
Core clock        clk, rst_n                              North
Register clock    reg_clk, reg_rst_n                      North
Head clock        head_clk, head_rst_n                    East
Test              test_mode, scan_en                      North  static
Scan              scan_in[7:0], scan_out[7:0]             North  chain     3.85 ns     3.85 ns
================  ======================================  =====  ========  ==========  ==========

Budgets count from the mean arrival of the clock at the block's registers,
not from the clock port. The chip must therefore balance its own clock tree
to the block's insertion delay, which is at most 3.0 ns on clk and is given
for each corner in the Liberty model. raster_ready and head_ready have no
budget of their own in the requirements and take that of their interface's
other direction. The 3.85 ns on the scan pins is half the core period (4.35 ns
in the 1.x releases at 115 MHz) and applies in functional mode only.

Every input is timed as driven by a sg13g2_buf_4 and every output as driving
20 fF. A chip net that is longer or more heavily loaded must be buffered at
the chip level. In shift mode every port is held to 20 ns of the 50 ns
period.

The pins of the abstracts of releases 2.0 to 2.3 lie as given in the
following table, with those of releases 1.1 to 1.3 beside them. The pins
of releases 2.1 to 2.3 stand at release 2.0's points with release 2.0's
shapes, because the floorplan places every pin from a table of release
2.0's places (``flow/nde/pin_places.tcl``). A coordinate is the
pin's centre along its edge, in um from the die's lower left corner. Every
coordinate changed with the larger outline, so a chip floorplanned on an
abstract of release 1.x must take the new one. Each group keeps its edge
and its place among the groups; inside a group the pin placer orders the
pins, and that order changed with the outline: release 2.0's register
group runs from reg_ack to reg_wr in name order, with reg_addr[0] and [1]
at x 2,929.92 and 2,928.96 (release 1.1 interleaved the register buses,
with reg_addr[0] and [1] at the group's east end as well). Pins stand at
least 0.84 um apart on the west and east edges and 0.96 um apart on the
north edge. The supply pins are the TopMetal1 stripes.

================  =====  =======  ====  ==========================  ==========================
Pins              Edge   Layer    Pins  Releases 2.0 to 2.3         Releases 1.1 to 1.3 (r21)
================  =====  =======  ====  ==========================  ==========================
raster_valid      West   Metal3   1     y 357.84                    y 357.84
raster_ready      West   Metal3   1     y 358.68                    y 358.68
raster_data       West   Metal3   64    y 317.52 to 784.56          y 312.48 to 794.64
scan_in           North  Metal2   8     x 27.84 to 34.56            x 27.84 to 34.56
scan_out          North  Metal2   8     x 388.80 to 395.52          x 370.56 to 379.20
test_mode         North  Metal2   1     x 396.48                    x 376.32
scan_en           North  Metal2   1     x 397.44                    x 380.16
clk, rst_n        North  Metal2   2     x 1,115.04 and 1,122.72     x 1,098.24 and 1,105.92
enc_tick          North  Metal2   1     x 1,840.32                  x 1,823.04
reg_ack           North  Metal2   1     x 1,841.28                  x 1,868.16
reg_addr          North  Metal2   12    x 1,842.24 to 2,929.92      x 1,824.00 to 2,880.00
reg_clk           North  Metal2   1     x 1,851.84                  x 1,862.40
reg_rdata         North  Metal2   32    x 1,852.80 to 1,882.56      x 1,829.76 to 1,878.72
reg_req           North  Metal2   1     x 1,883.52                  x 1,851.84
reg_rst_n         North  Metal2   1     x 1,884.48                  x 1,859.52
reg_wdata         North  Metal2   32    x 1,885.44 to 1,915.20      x 1,845.12 to 1,897.92
reg_wr            North  Metal2   1     x 1,916.16                  x 1,898.88
head_data         East   Metal3   8     y 1,410.36 to 1,430.52      y 1,412.04 to 1,417.92
head_last         East   Metal3   1     y 1,444.80                  y 1,438.92
head_ready        East   Metal3   1     y 1,445.64                  y 1,437.24
head_clk          East   Metal3   1     y 1,449.00                  y 1,447.32
head_valid        East   Metal3   1     y 1,449.84                  y 1,439.76
head_rst_n        East   Metal3   1     y 1,495.20                  y 1,492.68
================  =====  =======  ====  ==========================  ==========================

The coordinates of release 2.0 are read from the PINS section of the
routed DEF of run r27 (each pin's placed point, about which its shape is
centred). The PINS section of the routed DEF of run r34 holds the same
points, orientations and shapes for all 181 signal pins, and so do those
of runs r35 and r37, which have no other signal pin. The LEF abstract of
run r37 gives each of the 181 pins one rectangle of the same layer, centre
and size, and VDD and VSS 39 TopMetal1 stripes each.

3. Clocks
=========

The block has three clocks, listed in the following table. They are mutually
asynchronous, and every crossing between them lies inside the block (the
register handshake, the head FIFO and the reset synchronizers). The chip's
timing must treat the three as asynchronous groups, and the Liberty model has
no path from one to another.

==========  =====  ==================  ============  =====================================
Clock       Edge   Functional          Shift         Chip logic on this clock
==========  =====  ==================  ============  =====================================
clk         North  7.692 ns (130 MHz)  50 ns         Image pipeline, motion block
head_clk    East   16.666 ns (60 MHz)  50 ns         Head interface
reg_clk     North  50 ns (20 MHz)      50 ns         Register host
==========  =====  ==================  ============  =====================================

clk may also run at 8.696 ns (115 MHz), where the block meets the same
figures in clk cycles and those of specification 3.7 that depend on the
clock. The block is timed at 7.692 ns, so the longer period only adds slack.

The image pipeline and the motion block launch raster_data, raster_valid and
enc_tick from clk, and the head interface and register host work on the
clocks delivered at the block's head_clk and reg_clk ports. Where the chip
derives one of these clocks by division, its generated clock is defined at
the block's port, so that the block and its partner see the same clock.

The chip balances its own tree to the block's insertion delay, the mean
arrival of each clock at the block's registers. The figures of release 2.3
on its routed layout (run r37) are given in the following table, each
corner in a session of its own on the final extraction with sign-off's
capacitance scale of the corner (``make insertion``), with the 5% derates.
They were taken on the build of run r36, whose routed DEF and extraction
run r37 repeated byte for byte. The core clock's figures count the
registers, clock gates and spare flops (7,810 clock pins); the SRAMs are
clocked earlier on purpose and are given apart below.

==========  ========================  ========================  ========================
Clock       Slow: mean (min to max)   Typical                   Fast
==========  ========================  ========================  ========================
clk         1.857 (1.735 to 2.056)    1.183 (1.105 to 1.316)    0.802 (0.748 to 0.894)
head_clk    0.649 (0.645 to 0.651)    0.415 (0.412 to 0.418)    0.286 (0.282 to 0.289)
reg_clk     0.539 (0.533 to 0.545)    0.338 (0.334 to 0.344)    0.227 (0.221 to 0.232)
==========  ========================  ========================  ========================

The core clock's latest arrival at any flop or SRAM clock pin is 2.056 ns
at the slow corner, against the 3.0 ns that the chip top allows, and the
project's latency check, on its own extraction, reads 1.729 to 2.047 ns
over the flops and 0.318 ns of skew. The chip must balance to release 2.3's
figures, which differ from release 2.2's by up to 0.02 ns in the mean.
Release 2.2's means were 1.842, 1.174 and 0.797 ns on clk, 0.644, 0.414 and
0.286 ns on head_clk and 0.544, 0.342 and 0.229 ns on reg_clk (run r35),
release 2.1's were 1.852, 1.191 and 0.817 ns on clk, 0.627, 0.407 and 0.284
ns on head_clk and 0.554, 0.348 and 0.232 ns on reg_clk (run r34), and
release 2.0's 1.804, 1.147 and 0.778 ns on clk, 0.622, 0.399 and 0.276 ns
on head_clk and 0.522, 0.327 and 0.218 ns on reg_clk (run r27). Release
1.1's means were 1.711, 1.094 and 0.744 ns on clk, 0.529, 0.334 and 0.223
ns on head_clk and 0.407, 0.260 and 0.179 ns on reg_clk (run r21); on the
base of releases 1.2 and 1.3 the latency check gave 1.837 to 2.173 ns over
the flops and 1.717 to 1.896 ns over the SRAMs (run r23).

3.1 SRAM clocks
---------------

From release 2.0 each SRAM is clocked earlier than the flops by a stated
offset, from a clock buffer of its own beside its clock pins (specification
7.5): 0.5 ns at the eight banks and 0.4 ns at the two error-row macros. The
offset adds to the SRAM's read window and is taken from its input windows,
which have 1.3 ns or more to spare. Everything is inside the block: the
chip sees one clock port and times nothing against the SRAMs. Each macro's
offset and insertion at the slow corner on the routed layout (project's
latency check) are given in the following table for release 2.3 (run r37,
flops' mean 1.849 ns), release 2.2 (run r35, flops' mean 1.837 ns),
release 2.1 (run r34, flops' mean 1.849 ns) and release 2.0 (run r27,
flops' mean 1.801 ns).

=====================================  ======  =============  =============  =============  =============  =============  =============  =============  =============
SRAM instance                          Stated  Offset (2.3)   Insertion      Offset (2.2)   Insertion      Offset (2.1)   Insertion      Offset (2.0)   Insertion
                                                              (2.3)                         (2.2)                         (2.1)                         (2.0)
=====================================  ======  =============  =============  =============  =============  =============  =============  =============  =============
u_linebuf.g_bank[0].u_bank.u_mem       0.50    0.529          1.320 ns       0.520          1.317 ns       0.491          1.358 ns       0.546          1.255 ns
u_linebuf.g_bank[1].u_bank.u_mem       0.50    0.525          1.325 ns       0.520          1.317 ns       0.492          1.357 ns       0.444          1.357 ns
u_linebuf.g_bank[2].u_bank.u_mem       0.50    0.539          1.310 ns       0.441          1.396 ns       0.487          1.363 ns       0.490          1.311 ns
u_linebuf.g_bank[3].u_bank.u_mem       0.50    0.521          1.328 ns       0.448          1.389 ns       0.485          1.364 ns       0.495          1.306 ns
u_linebuf.g_bank[4].u_bank.u_mem       0.50    0.462          1.387 ns       0.474          1.363 ns       0.518          1.331 ns       0.499          1.302 ns
u_linebuf.g_bank[5].u_bank.u_mem       0.50    0.463          1.387 ns       0.473          1.364 ns       0.519          1.330 ns       0.476          1.324 ns
u_linebuf.g_bank[6].u_bank.u_mem       0.50    0.481          1.369 ns       0.469          1.368 ns       0.511          1.338 ns       0.525          1.276 ns
u_linebuf.g_bank[7].u_bank.u_mem       0.50    0.446          1.403 ns       0.474          1.364 ns       0.510          1.339 ns       0.531          1.270 ns
u_errrow.u_mem.g_half[0]               0.40    0.396          1.453 ns       0.411          1.426 ns       0.387          1.462 ns       0.332          1.468 ns
u_errrow.u_mem.g_half[1]               0.40    0.423          1.426 ns       0.419          1.418 ns       0.410          1.440 ns       0.409          1.392 ns
=====================================  ======  =============  =============  =============  =============  =============  =============  =============  =============

In run r37 the routed ECO found five banks (0 and 4 to 7) early by 0.563 to
0.638 ns on its own extraction, more than 0.05 ns beyond their stated 0.5
ns, and put a buffer of about 0.1 ns (sg13g2_buf_2) in front of the clock
pins of each. The table gives the offsets after that trim. Release 2.3's
SRAMs' insertion at the typical and fast corners is 0.822 to 0.924 ns and
0.556 to 0.648 ns (``make insertion``), against 0.840 to 0.913 ns and 0.580
to 0.640 ns in release 2.2, 0.858 to 0.938 ns and 0.593 to 0.646 ns in
release 2.1 and 0.801 to 0.925 ns and 0.551 to 0.625 ns in release 2.0. The
offsets are held within 0.10 ns of the stated figure by the latency check;
a chip-level flat timing run that re-extracts the block will see them as
they are here. The Liberty models carry the block's arcs with the offsets
inside.

4. Resets and traffic
=====================

Each clock has its own active-low reset (rst_n, head_rst_n, reg_rst_n). A
reset is asserted asynchronously and released through a two-flop synchronizer,
so the logic leaves reset two cycles of its clock after the port rises. Each
clock must therefore run while its reset is released. test_mode bypasses the
synchronizers. Each domain may be reset alone, with the outcomes that the
interface specification gives in section 5. After rst_n the error row is
cleared in 512 clk cycles and the head FIFO is flushed. The register and
raster ports accept nothing until the clear has ended, 514 clk cycles after
rst_n rises, whatever head_clk does. The controller polls any register: its
request is acknowledged once the clear has ended. A head reset alone holds
neither port.

The flush of ``N`` words ends about ``N + 10`` head_clk cycles after rst_n
falls, since it does not wait for head_ready. A full FIFO (320 words, 330
head cycles at 60 MHz) takes 715 clk cycles at 130 MHz, about 200 more than
the clear, and 633 at 115 MHz, about 120 more. STATUS.FLUSH reads 1 until
the flush has ended. A START written
before then is acknowledged and held, BUSY reads 1, and the print begins
when the flush has ended, so its first line reaches the head whole. The
flush needs head_clk, also when the head FIFO is empty. While head_clk is
stopped with head_rst_n high, FLUSH stays 1 and a START stays held, but
every register is read and written as usual. Release 2.0's ports waited for
the flush as well, and its notes required head_rst_n to be held asserted
while head_clk was stopped. From release 2.1 that rule is withdrawn.

The chip must keep the following rules, which the block cannot check:

* The image pipeline runs on clk and is reset by rst_n. After rst_n, both the
  pipeline and the block start at a line boundary, because the raster port
  has no framing bit and a line is 256 words by count.
* The pipeline sends exactly ``P`` lines for a print of ``P`` lines, and sends
  a line in 256 cycles when raster_ready allows. raster_ready can stretch a
  line to 512 cycles.
* enc_tick is high for one clk cycle for each tick, and ticks are at least
  two cycles apart.
* The head side holds head_ready low for at most 31 head_clk cycles in a
  line with four lanes and 11 with two, or 62 and 52 with clk at 115 MHz
  (12 in the 1.x releases, whose FIFO had 256 entries at 115 MHz).
  Longer pauses fill the head FIFO, stall the lanes and delay the end
  of the line, so later strobes wait or are dropped.
* The register host keeps to the four-phase handshake and holds reg_wr,
  reg_addr and reg_wdata stable while reg_req is high.
* test_mode and scan_en are held low in functional mode.
* With releases 1.1 and 1.0, a print whose last strobes are dropped can end
  before the raster has taken its last lines, which then stay in the image
  pipeline. Before the next START after a print that reports dropped strobes
  in its last 16 lines, the controller restarts the image pipeline and the
  block with rst_n, so that the next print does not begin with the old lines
  (specification 2.1, review finding 23).

Release 1.2 withdraws the last rule. Its raster takes and discards the lines
that an ended print left untaken before the next print starts, and holds a
START that comes during this drain (interface specification, section 4.5).
The controller may therefore write START as soon as BUSY reads 0, with no
reset between prints. The pipeline must still send exactly ``P`` lines for
every print, because the drain waits for the last of them. STATUS bit 2
(DRAIN) shows the drain, and the ID register's version field tells the
releases apart (2 for release 1.2, 1 for releases 1.1 and 1.0).

5. Floorplan and routing
========================

The southeast corner of the outline, 15% of its area, is kept out for the
chip's fuse bank. The block places no cells and draws no Metal1 to Metal4 in
it, and the LEF abstract has no Metal1 to Metal4 obstruction there. The chip
may place the fuse bank in the corner and route to it on Metal1 to Metal4
across the corner's south and east sides, which are edges of the outline.
Its north and west sides face the block's own cells. A project script checks
the routed database for cells and for Metal1 to Metal4 shapes in the corner.

The block carries no metal fill and no fill of Activ or GatPoly. The kit's
density rules are judged over windows of the whole chip, and fill is
inserted at the chip level, so the density rules were not run on the block.
The chip's fill must keep out of the keep-out's fuse bank as the fuse bank's
own rules ask, and may fill over the block on TopMetal2 only.

The use of each routing layer is given in the following table.

================  ==================================================  =========================
Layer             Block                                               Chip
================  ==================================================  =========================
Metal1            Signals, followpins                                 Only inside the keep-out
Metal2 to Metal4  Signals                                             Only inside the keep-out
Metal5            Signals, horizontal supply stripes                  None over the block
TopMetal1         Vertical supply stripes, which are the supply pins  None over the block
TopMetal2         None                                                Supply straps and signals
================  ==================================================  =========================

6. Power
========

The block's supply pins (VDD and VSS) are its TopMetal1 stripes. The chip's
horizontal TopMetal2 straps cross them, and the vias at each crossing are the
only feed points of the block. The block assumes straps of each net at a
pitch of 100 um or less. Over the die's height of 1,848.42 um in release
2.0 this gives each of the 39 stripes of a net at least 18 feed points
(741 on VDD and 702 on VSS in all, ``signoff/nde.feeds.toml``, written by
``make feeds`` from the floorplan), and no point of a stripe is farther
than 50 um from one. Release 1.1's core of about 1,807 um had 684 and 702. A coarser pitch lengthens the TopMetal1 runs between feeds,
and their extra drop would have to come out of the block's share.

Static IR drop is at most 3% on each rail, counted from the pads to the
cells. The drops of the chip's grid and of the block add, so the 3% is split
between the two levels: the block holds its drop to 1.5% on each rail,
measured from the crossings, and the chip's straps, pads and package take the
other 1.5% above them. Sign-off feeds each net at the crossings only, never
along the whole stripes, and judges the block against its 1.5%.

7. Scan
=======

The block has eight scan chains, each on a single clock, as listed in the
following table. The lengths of releases 2.0 to 2.3 are those of the routed
runs r27, r34, r35 and r37 (the project's chains check), which are the
same. The 320-entry head FIFO's new entries are on the clk chains. Release
1.1's lengths (run r21) are given beside them.

=======  ===========================  ========  ===========  ===========
Chain    Ports                        Clock     Length 2.x   Length 1.1
=======  ===========================  ========  ===========  ===========
0 to 5   scan_in[0:5], scan_out[0:5]  clk       1,290 each   1,201-1,202
6        scan_in[6], scan_out[6]      head_clk  78           65
7        scan_in[7], scan_out[7]      reg_clk   82           82
=======  ===========================  ========  ===========  ===========

Each chain runs through a vertical strip of the die in bands of 40 um, so
that a hop between flops takes about 20 um of wire (specification 5). The
order of the flops in a chain follows placement and is not stable from one
layout to the next; the chip's test program takes it from the netlist.

In shift mode scan_en and test_mode are both 1 and held static, and all three
clocks run at 50 ns. scan_en also enables every clock gate, so the gated
clocks run during shift. No chain ends on the first stage of a synchronizer.
Shift is the only test mode that is timed.

8. Hand-off views
=================

The views are written from the final routed database by ``make views``,
which builds the layout first where it is out of date, and are collected in
``build/views``. Release 2.3 hands over the views of its clean build, run
r37. Release 2.2 handed over those of run r35, release 2.1 those of run
r34, and release 2.0 those of run r27. Release 1.2 handed over the views of
the ECO's database, which ``make eco-views`` wrote to ``build/views_eco``
with the same names at its commit (release 1.3 those of its own fix, run
r23), with the base's abstract, since the ECO changed no pin, outline or
obstruction. The port record from sky130 to IHP (``doc/port_record.rst``)
is handed over with them. The files are listed in the following table.

================  ================================================  ===============================
File              Content                                           Use at the chip level
================  ================================================  ===============================
nde.gds           Full layout, SRAM macros merged                   Stream-in, DRC and LVS
nde.lef           Abstract with outline, pins with antenna          Floorplan, placement, routing
                  areas, obstructions and the keep-out opening
nde_slow.lib      Timing model at 1.08 V, 125 C                     Setup
nde_typ.lib       Timing model at 1.20 V, 25 C                      Typical timing
nde_fast.lib      Timing model at 1.32 V, -40 C                     Hold
nde.v             Gate-level Verilog, macros as instances           LVS, flat timing
nde_nominal.spef  Parasitics of the kit's nominal extraction rules   Flat timing, typical
nde_slow.spef     The same with the slow corner's scale (1.12)      Flat timing, setup
nde_fast.spef     The same with the fast corner's scale (0.88)      Flat timing, hold
nde.sdc           Functional constraints as one file                Port budgets, flat timing
nde_shift.sdc     Shift mode's constraints as one file              Scan shift timing
================  ================================================  ===============================

8.1 Abstract
------------

The abstract closes every layer from Metal1 to TopMetal1 over the outline,
so that the chip routes nothing across the block. On Metal1 to Metal4 the
keep-out is left open for the fuse bank. The block's own routing
obstructions over the keep-out are removed before the abstract is written,
because they would close it to the chip. The supply pins are the TopMetal1
stripes, and every pin has the layer and position of the routed DEF.

8.2 Timing models and constraints
---------------------------------

Each Liberty model is written in a layout session of its own with one corner
loaded, from the functional constraints and the final SPEF. With several
corners loaded, the fast model was seen to take the slow corner's minimum
period for every clock. The models and ``nde.sdc`` carry no driving cells,
because a driver at a clock port would be counted into every arc of the
model. The chip times its own drivers at the block's ports, and the 20 fF
output loads are kept. The models carry the block's 5% derates and the
insertion delay of each clock as clock tree path arcs. They leave out the
exceptions with ``-through`` or ``-to`` points, which can make them tighter
than the block.

``nde.sdc`` is the functional mode with every variable and helper of
``constraints/`` resolved, written from the slow corner's session. Each port
budget counts from one named register clock pin (``-reference_pin``), the
one nearest the mean arrival of its clock. ``nde_shift.sdc`` is the shift
mode (every clock at 50 ns, scan_en and test_mode at 1) resolved in the same
way, in a layout session of its own.

The kit's extraction rules hold a single nominal model. Sign-off reads the
slow corner's wire capacitance 12% above it and the fast corner's 12% below,
and the flow and the timing models do the same, so the slow and fast SPEF
files carry that scale in their ``*C_UNIT`` line. The nominal file read
release 1.0's worst setup path 0.24 ns earlier than sign-off did, so the chip's
flat timing must read the scaled files at those corners.

8.3 Checks
----------

``make checks-views`` holds the views to the routed layout, and ``make
signoff`` runs ``views`` and ``checks-views`` after its other checks. The
checks are listed in the following table.

========  =====================================================================
Check     Holds
========  =====================================================================
abstract  SIZE equal to the die, every DEF pin on the same layer and position
          and no other pin, supply pins on TopMetal1, no Metal1 to Metal4
          obstruction or pin in the keep-out, nothing on TopMetal2, and
          Metal1 to TopMetal1 closed over the rest of the outline
models    Clock-to-output of head_valid and reg_ack at 20 fF and the minimum
          period of each clock falling from slow to typical to fast
========  =====================================================================

The views of release 2.3 were written from the final database of its
clean build, run r37. Their clock-to-output figures at 20 fF (late, rising)
and the minimum periods are given in the following table, with release
2.2's (run r35) in brackets. Both view checks pass on them, and the
abstract matches the routed DEF: 183 of 183 pins on their layers and
positions, supply pins on TopMetal1, and the keep-out open on Metal1 to
Metal4. Its SIZE, 2,959.68 by 1,848.42 um, is that of releases 2.0 to
2.2, and its 181 signal pins stand at the places of release 2.0's pin
table (section 2). Apart from the pins' antenna areas, the abstract is
line for line that of release 2.2, so the outline, the obstructions and
the pin order are unchanged.

=================  ==================  ==================  ==================
Figure             Slow                Typical             Fast
=================  ==================  ==================  ==================
head_valid         1.151 ns (1.148)    0.726 ns (0.723)    0.488 ns (0.487)
reg_ack            1.496 ns (1.532)    0.908 ns (0.927)    0.579 ns (0.589)
clk period         7.269 ns (7.609)    4.477 ns (4.623)    2.946 ns (2.996)
head_clk period    6.652 ns (6.098)    4.022 ns (3.735)    2.550 ns (2.404)
reg_clk period     4.568 ns (4.946)    2.799 ns (2.994)    1.850 ns (1.929)
=================  ==================  ==================  ==================

At the slow corner, head_valid and reg_ack took 1.572 and 1.557 ns in
release 2.1, 1.908 and 1.470 ns in release 2.0 and 1.353 and 0.997 ns in
release 1.1. From release 2.1 the flops of the head and register outputs
are placed at their pins, and each of them also drives logic inside the
block. From release 2.2 a buffer of the timing repair stands between
head_valid's flop and those loads, so in the routed DEF of run r37 the flop
drives 153 um of wire. The flop of reg_ack drives its inside loads itself,
over 488 um of wire. Both stay far inside their budgets of
7.5 ns and 20 ns. The clk model's minimum period, 7.269 ns at the slow
corner, is the flow's extraction of the worst setup path (+0.423 ns at
7.692 ns).

The timing models rest on the flow's extraction with sign-off's corner
scale, which read the worst setup ends 0.06 to 0.12 ns later than sign-off
on the layouts of release 1.1, so their figures are estimates beside
sign-off's own timing.

9. Spare cells
==============

From release 1.2 the block carries spare cells for later fixes in the metal
masks alone (specification 7.8): 35 modules of 16 cells on a 300 um grid,
weighted by the logic's density. Each module holds two nand2, two nor2, two
inv, one each of nand3, a21oi, o21ai, a22oi, xor2, xnor2, mux2 and buf_2,
and two scan flops with reset (sg13g2_sdfrbpq_1), all of size 1 but the
buffer. Every spare input is tied low through shared tie cells, every
output is open, and the spare flops are clocked by clk from the tree,
held in reset and off the scan chains. A fix that takes a spare flop
leaves it off the chains, so its state is not scanned.

In release 2.0 the drain is in the RTL, and the spares were placed again
on the new outline by the same rule. All 560 are free (``make spares``,
``runs/r27_spares.csv``): 70 each of nand2, nor2, inv and the scan flop,
and 35 each of the other kinds. Releases 2.1 to 2.3 place them by the
same rule on the same outline. The project's spares check finds 560 in 35
modules with no output taken on the routed layouts of run r34 (1.90% of
the logic), run r35 (1.88%) and run r37 (1.87%). In release 1.3 the drain
took some of them.
The cells by kind, used and left by release 1.3's fix, are given in the
following table (the ECO's layout of run r23, ``runs/r23_spares.csv``).

==================  ========  ====  ====
Cell                In base   Used  Left
==================  ========  ====  ====
sg13g2_nand2_1      70        6     64
sg13g2_nor2_1       70        8     62
sg13g2_inv_1        70        11    59
sg13g2_nand3_1      35        5     30
sg13g2_a21oi_1      35        8     27
sg13g2_o21ai_1      35        3     32
sg13g2_a22oi_1      35        6     29
sg13g2_xor2_1       35        0     35
sg13g2_xnor2_1      35        0     35
sg13g2_mux2_1       35        0     35
sg13g2_buf_2        35        10    25
sg13g2_sdfrbpq_1    70        3     67
Total               560       60    500
==================  ========  ====  ====

Release 1.3's fix took its cells from 12 modules in columns 4 to 7 of the
grid, where the raster's and the register port's logic lie: 49 gates of
the patch, seven buffers for long wires and full nets, and one inverter for
a copy of raster_valid's accept of the other polarity. The term before
raster_ready stands in module c6r3 beside the raster's own logic, ahead of
the base's inverter and buffer that drive that flop. Release 1.2's fix had
taken 59 logic spares and three flops from 14 modules and missed setup
there (runs/r22_release12.rst, runs/r23_release13.rst).
