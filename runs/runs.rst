.. ===========================================================================
.. runs.rst : table of layout and sign-off runs
.. ===========================================================================

====
Runs
====

Every run that decided something is listed below, with the stage it reached.
Slacks are at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns
setup uncertainty. Overflow is the global-route estimate. Cells are placed
instances, macros included.

=====  ========  ==========  ========  ========  ========  ==============  ========  ===============  ======
Run    Commit    Stage       WNS (ns)  TNS (ns)  Hold      Overflow        DRC       Area (um2)       Cells
=====  ========  ==========  ========  ========  ========  ==============  ========  ===============  ======
r01    4665f3c   placement   +0.631    0.000     not run   8% of die,      n/a       2,196,643        35,658
                                                           peak 235%
r02    c6ca321,  placement   -6.048    -689.234  not run   19% of die,     n/a       2,203,790        not
       changed                                             peak 346%                                  kept
r03    092d751   placement   +0.937    0.000     not run   20 edges,       n/a       2,196,931        35,659
                                                           1 track
r04    draft of  route,      +0.233    0.000     -0.090    13 edges,       router 0  2,235,295        not
       7af41f1   sign-off                                  1 track                                    kept
                 slack
r05    draft of  route,      +0.692    0.000     -0.058    not kept        router 0  2,237,989        not
       7af41f1   sign-off                                                                             kept
                 slack
r06    7af41f1   GDS, full   +0.691    0.000     +0.087    11 edges,       520       2,239,546        39,574
                 sign-off                                  1 track
r07    ba55ef2   GDS, flow   +0.674    0.000     +0.100    13 edges,       0 n-well  2,241,333        not
                 figures                                   1 track         by hand                    kept
r08    d9450f6   GDS, full   +0.263    0.000     +0.089    26 edges,       0         2,248,340        39,148
                 sign-off                                  1 track
r09    87ec990   clean       +0.263    0.000     +0.089    26 edges,       0         2,248,340        39,148
                 build,                                    1 track
                 make
                 signoff
r10    28c9e20   global      +1.036    0.000     +0.100    547 edges       router    2,462,696        44,358
                 route,                                                    at 1,822
                 16 place-                                                 after 9
                 ments                                                     passes
r11    8e12aa6   route,      -1.053    -160.476  +0.124    688 edges       router 0  2,324,814        not
       and the   flow                                                                                 kept
       flow of   figures
       44d0e9b
r12    4cb1bc1   clock       +0.799    0.000     +0.102    2,844 edges     n/a       2,469,452        47,827
                 tree,
                 global
                 route
r13    9b580d2   GDS, flow   -0.248    -2.046    +0.123    355 edges       router 0  2,329,069        not
                 figures                                                                              kept
r14    1cc42df   GDS, flow   +0.222    0.000     +0.129    465 edges       router 0  2,325,761        43,555
                 figures
r15    208a183   clean       -0.138    -1.190    +0.111    465 edges       0         2,325,761        43,545
                 build,
                 make
                 signoff
r16    f63461f   GDS,        +0.082    0.000     +0.131    492 edges       router 0  2,333,766        44,384
                 sign-off
                 slack
r17    f63461f   clean       +0.082    0.000     +0.131    492 edges       0         2,336,236        44,374
                 build,
                 make
                 signoff
r18    c0d537f   GDS, slack  +0.496    0.000     +0.079    not kept        router 0  2,320,467        40,570
                 check
r19    e3f9eb3,  GDS, slack  +0.230    0.000     +0.106    183 edges       router 0  2,317,090        40,325
       outline   check
       of r18
r20    66cedf5   GDS, nine   +0.232    0.000     +0.112    64 edges        router 0  2,322,528        40,445
                 sign-off
                 checks
r21    04e9da7   clean       +0.232    0.000     +0.112    64 edges        0         2,322,528        40,445
                 build,
                 make
                 signoff
                 --release
r22    066f6fd   clean       +0.132    0.000     +0.105    73 edges        0         2,332,797        41,338
                 build,
                 base
r22    ea28013   clean       -3.440    -4.216    +0.105    base's          0         2,332,797        41,338
                 build,                                                    (8 at
                 ECO                                                       066f6fd)
r23    draft of  ECO, two    +0.059    0.000     +0.105    base's          not run   2,332,797        41,338
       7fef3eb   sign-off
       (v25)     checks
r23    3180e23   clean       +0.132    0.000     +0.105    73 edges        0         2,332,797        41,338
                 build,
                 base
r23    3180e23   clean       +0.131    0.000     +0.105    base's          0         2,332,797        41,338
                 build,
                 ECO
r24a   c7b5329   placement,  -0.889    -30.101   +0.075    441 edges       n/a       2,268,415        37,626
                 tree,
                 global
                 route
                 stopped
r24b   fd53066   as r24a     -0.075    -0.075    +0.076    451 edges       n/a       2,271,293        37,802
r24c   5b65d68   as r24a     +0.025    0.000     +0.077    316 edges       n/a       2,316,361        39,383
r24d   f478965   as r24a     -0.208    -0.208    +0.072    124 edges       n/a       2,324,551        40,106
r24    ddc586a   as r24a     -0.156    -0.156    +0.075    416 edges       n/a       2,321,450        39,882
r25    e6ff475   as r24a     +0.106    0.000     +0.076    177 edges       n/a       2,315,637        39,245
r26    31a9354   GDS, sign-  +0.232    0.000     +0.112    0 edges         not run   not kept         not
                 off but                                                                              kept
                 DRC
r27    792f197   clean       +0.232    0.000     +0.112    0 edges         0         2,375,887        42,984
                 build,
                 make
                 signoff,
                 release
r28    95f234d   GDS, sign-  +0.230    0.000     +0.108    not read        not run   2,389,038        not
                 off slack                                                                            kept
                 only
r29    8bc776b   GDS, flow   -0.179    -3.863    +0.118    not read        not run   2,376,702        not
                 only                                                                                 kept
r30    0bf3c4c   GDS, flow   +0.119    0.000     +0.113    1 edge (10      not run   2,379,182        not
       and a     only                                      before the                                 kept
       working                                             repair)
       tree
r31    0bf3c4c   GDS, sign-  +0.425    0.000     +0.112    0 edges         not run   2,374,510        42,982
       with the  off slack
       margins   only
       of
       8869da8
r32    8869da8   clean       +0.425    0.000     +0.112    0 edges         stopped   2,374,510        42,982
                 build,
                 make
                 signoff,
                 stopped
                 in DRC
r33    fb1c893   GDS, sign-  +0.248    0.000     +0.110    6 edges         not run   2,372,587        42,233
                 off slack
                 only
r34    fb1c893   clean       +0.248    0.000     +0.110    6 edges         0         2,372,587        42,233
                 build,
                 make
                 signoff,
                 release
r35    01c8b9d   clean       +0.143    0.000     +0.107    9 edges         0         2,362,829        41,556
                 build,
                 make
                 signoff,
                 release
r36    688a3bc   GDS, flow   +0.423    0.000     +0.118    25 edges        router 0  2,380,287        42,494
       on r35's  figures
       place-
       ment
r37    688a3bc   clean       +0.430    0.000     +0.110    25 edges        0         2,380,287        42,494
                 build,
                 make
                 signoff,
                 release
=====  ========  ==========  ========  ========  ========  ==============  ========  ===============  ======

From r04 on, WNS and hold are sign-off's worst over both modes and all
corners where sign-off ran, and the flow's own extraction for r07. Hold is
the worst of the fast corner. Overflow is the global route after the clock
tree. Area is cell and macro area, fill aside. The r24 runs are timed at
7.692 ns: WNS and TNS are the flow's at placement, hold is the fast
corner's after the tree, and area and cells are those of the placement.
r26 and r27 are sign-off's figures at 7.692 ns; r26's build was not kept,
and its sign-off run was stopped before DRC ended. From r28 on the runs
are at 7.692 ns; WNS and hold are sign-off's where its slack check ran
(r28, r31 to r35, r37) and the flow's own extraction otherwise (r29, r30,
r36). r32
passed every sign-off check up to LVS and was stopped in DRC, because its
pins had left release 2.0's order; r31 and r32, r33 and r34, and r36 and
r37 have the same routed DEF.

The records are:

* ``r01_trial_placement.rst``: first full-size synthesis, LANES, and the
  trial placement on the designed floorplan.
* ``r02_placement_guides.rst``: partial blockages and far regions, which made
  timing and congestion worse and were reverted.
* ``r03_spine_and_gather.rst``: the cause of the congestion, the trials, and
  the spine kept clear with the gather held above it.
* ``r04_first_route.rst``: first clock tree and route, port buffers and hold
  misses.
* ``r05_routed_hold.rst``: hold repair on extracted wires, and its margin.
* ``r06_first_signoff.rst``: every sign-off check on the first complete
  layout, NW.b1 at the bank seam, and the power grid.
* ``r07_well_gap.rst``: the seam widened, and the array's ends closed to
  vertical routing.
* ``r08_signoff_pass.rst``: larger clock buffers and the first run that
  passed every check.
* ``r09_clean_signoff.rst``: ``make signoff`` from a clean build, which
  reproduced r08 and passed every check and the project's own scripts.
* ``r10_review_rtl_placement.rst``: the RTL of the second review on a larger
  outline, and sixteen placements of the gather, none of which routes.
* ``r11_gather_redesign.rst``: the gather redesigned for routability, its
  crossbar counts against the earlier RTL, fourteen placements and the first
  detailed route of the redesign.
* ``r12_clock_tree.rst``: the core clock tree's causes on the current RTL,
  and a tree designed for them, with a fixed trunk.
* ``r13_routed_gather.rst``: the first routed layouts of the redesign, the
  compensation path's setup misses and their fixes, and the frozen RTL
  (runs r13 to r16).
* ``r17_clean_signoff.rst``: ``make signoff`` from a clean checkout of the
  frozen RTL, the figures of release 1.0.
* ``r17_cell_account.rst``: the cells of r17 that do no logic, by name, stage
  and root net, the tie cells, clock-gating coverage and power by kind, as
  numbered lines for the recovery's changes to name.
* ``r17_lane_proof.rst``: why sign-off's rtl check leaves 553 sum and
  product points to random cycles, and the project's proofs of the placed
  and routed netlists that cover them.
* ``r20_recovery.rst``: the area and power recovery of release 1.1 (runs r18
  to r20, with the attempts r18a to r18f on r17's outline).
* ``r22_release12.rst``: release 1.2, the base with spare cells and its clock
  balance, the drain made from spares alone, and the clean build with both
  levels' sign-off (``r22_eco.png``, ``r22_spares.csv``, ``r22_masks.rpt``).
* ``r23_release13.rst``: release 1.3, the drain's fix closed on release
  1.2's base: the failing path of 1.2 stage by stage, the ECO's changes and
  27 versions, the same path after, and the clean build with both levels'
  sign-off (``r23_eco.png``, ``r23_spares.csv``, ``r23_masks.rpt``).
* ``r24_trial130.rst``: the trial of release 2.0 at 130 MHz through
  placement and the clock tree (runs r24a to r24), the cells by kind against
  r22, the outline sized again for the 320-entry FIFO, setup by path group,
  the SRAMs' read and write windows, and the second placed repair
  (``r24_place.png``).
* ``r27_release20.rst``: release 2.0's closure at 130 MHz: each class of
  violation with its cause, fix and run (r25 to r27), the stages of r27,
  the worst routed paths by group, each SRAM's offset, insertion and
  routed windows, the cells by kind, and the clean build's sign-off
  (``r27_final.png``, ``r25_congestion.png``, ``r27_congestion.png``,
  ``r27_spares.csv``).
* ``eco12_function.rst``: the drain's tests on the patched sources and their
  failures on the base's RTL.
* ``two_lanes.rst``: the locked testbench's 12 runs on the two-lane design
  at 7.692 ns (``make bench-two-lanes`` at b997a28, RTL only, no layout, so
  no row in the table above): 9 pass, and latency, reset_core and
  raster_end's runs fail. With the bench scaled by lane count and release
  2.1's RTL all 12 pass, and the two-lane synthesis has 23,812 cells.
* ``sky130_mutants.rst``: the sky130 configuration's mutants before and
  after the tests reset_register and read_pointer (29 of 30 caught), and
  why survivor 10 shows at no port.
* ``release21_function.rst``: release 2.1's testbench and model against
  release 2.0's (commit 5461404) hunk by hunk, the thirteen new tests and
  their failures on release 2.0's RTL, and both benches, the two-lane
  bench, mutants and coverage on release 2.1's RTL at 0bf3c4c (RTL only,
  no layout, so no row in the table above).
* ``r34_release21.rst``: release 2.1's layout and sign-off at 130 MHz on
  release 2.0's floorplan (runs r28 to r34): the gather's routed setup and
  the repair margin, the pin order and the pin table, the stages of r34,
  the worst routed paths by group, each SRAM's offset and windows, the
  output ports' clock-to-output, the cells by kind, and the clean build's
  sign-off (``r34_final.png``).
* ``r35_release22.rst``: release 2.2's three register port mends and
  their tests against release 2.1's RTL, and its layout and sign-off on
  release 2.1's floorplan and pins: the stages of r35, the worst routed
  paths by group, each SRAM's offset, the cells by kind, the clean build's
  sign-off and the routed utilization that misses the project's band
  (``r35_final.png``).
* ``r37_release23.rst``: release 2.3, release 2.2's RTL laid out again:
  why r35's repair behind the tree was smaller than r34's and gave its
  slack back for area, the repair that now keeps it, the stages of r37
  beside r35, the worst routed paths by group, each SRAM's offset, the
  cells by kind and the clean build's sign-off (``r37_final.png``).
* ``r21_release.rst``: ``make signoff`` with the release bars from a clean
  checkout, the figures of release 1.1.
