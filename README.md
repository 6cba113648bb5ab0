# Coronado NDE: nozzle data engine

The nozzle data engine turns 8-bit contone raster into 2-bit drop sizes for one
ink channel of a single-pass print bar with 2,048 nozzles. It tracks the press
encoder with a fractional period accumulator, holds the last 16 raster lines in
eight line-buffer banks, gathers each nozzle row's delayed line, moves a dead
nozzle's density to its neighbours and quantizes with error diffusion in four
lanes, and sends the drop words through an asynchronous FIFO to the 60 MHz head
clock. The block is one flat level, `nde` (top module `nde_top`), on IHP SG13G2
with ten SRAM macros. A sky130 reference configuration, `nde_sky130`, uses the
same RTL at 80 MHz and is synthesized only.

Release 2.0 is the last release: commit 507ea55, signed off at 130 MHz
(7.692 ns) by run r27, the clean build of commit 792f197, whose build
inputs are those of the release: the later commits change documents, run
records and report scripts, and add the project's spares check, which
passed on r27's routed layout. It is the faster speed grade of the
block: every target but the core clock is release 1.3's. Release 1.3
(commit 38ce81b, run r23, 115 MHz) is the release before it.

![Routed layout of release 2.0, run r27](runs/r27_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip-level notes are in
[doc/integration.rst](doc/integration.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the port record is
[doc/port_record.rst](doc/port_record.rst). The closure of release 2.0 is
recorded in [runs/r27_release20.rst](runs/r27_release20.rst), and every
run in [runs/runs.rst](runs/runs.rst).

## Targets and results

The table gives each target with release 2.0's limit, release 1.3's
signed-off figures (run r23, 8.695 ns) and release 2.0's (run r27, 7.692
ns). Both columns are sign-off's own figures where sign-off judges the
target (timing on extracted parasitics in both modes at three corners),
and the project's checks on the routed layout otherwise. Release 2.0's
function figures are sign-off's bench in run r27; its mutants and
coverage are sign-off's in the same run.

| Target | Limit (release 2.0) | Release 1.3 (r23, 8.695 ns) | Release 2.0 (r27, 7.692 ns) |
|---|---|---|---|
| Setup slack, every mode and corner | >= 0 (aim +0.05 ns) | +0.131 ns | +0.232 ns |
| Hold slack, every mode and corner | >= 0 (aim +0.05 ns) | +0.105 ns | +0.112 ns |
| Slew, capacitance, fanout | Liberty limits | clean | clean |
| Core clock insertion delay (project's check) | <= 3.0 ns | 1.837 to 2.173 ns | 1.667 to 1.982 ns at the flops, 1.255 to 1.468 ns at the SRAMs |
| Core clock skew over the flops (project's check) | <= 0.40 ns | 0.336 ns | 0.315 ns |
| SRAM early clock offsets (project's check) | 0.5 ns banks, 0.4 ns error row, within 0.10 ns | none (SRAMs on the flops' tree) | 0.444 to 0.546 ns banks, 0.332 and 0.409 ns error row |
| Static IR drop, worst rail | <= 3% (block goal 1.5%) | 0.061% | 0.069% (VSS; VDD 0.054%) |
| DRC, LVS, antenna | clean, no waiver | clean | clean |
| Keep-out clear of cells and Metal1 to Metal4 | clean | clean | clean |
| Utilization, cells and macros over core less keep-out | 52.0% +/- 0.5 | 52.34% routed | 51.76% routed, aspect 1.601 |
| Die area | <= 5.64 mm2 | 5.309 mm2 | 5.471 mm2 |
| Global route after the clock tree | <= 100 edges over capacity | 73 | 0 |
| Power, workload run | <= 40.0 mW (36.0 at 115 MHz) | 30.20 mW | 32.88 mW |
| Repair and tie cells | at most 7,000 | 10,529 (missed) | 10,696: 9,836 repair and 860 ties (missed) |
| Line time, busiest bank case | <= 576 cycles | 529 cycles | 529 cycles |
| Head FIFO high-water mark | within its depth | 249 of 256 | 280 of 320 |
| Latency, strobe to first head word | <= 12 (16 with a flag access) | 12 | 12 |
| Coverage, lines and branches | 90% | 99.26%, 97.61% | 99.27%, 97.70% |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 100% | 100%, 100% |
| Gate-level simulation of the routed netlist | 12 runs pass | pass | 24 of 24 items pass (synthesized and routed, four starts each) |
| Spare cells (project's check) | about 2%, inputs tied, flops on the tree | 560, 60 taken by the fix | 560 in 35 modules, 1.89%, all free (check added after r27, run on its DEF) |
| Equivalence of the routed netlist with the RTL (project) | proved | proved | proved, and the bad case found its changed gate |
| Scan flush, reset from an unknown state, foreign cells (project) | pass | pass | pass (8 chains flushed, no unknown output, 0 foreign cells) |

## Release 2.0

Release 2.0 changes release 1.3 as follows. Its first step brought the
function to the new clock ratio; its closure took the layout through
routing and sign-off.

* The raster drain of releases 1.2 and 1.3 is in the RTL, testbench and
  model, so the base no longer needs the metal-only fix. The level
  `nde_eco`, its patches, its configuration and the ECO scripts that only
  it ran have left the head; release 1.3's commit holds them.
* The head FIFO holds 320 entries at four lanes (64 at two), with pointers
  in a Gray code of one-bit steps at that depth, because at 130 MHz the
  fastest line peaks at 276 words and 256 entries stalled the lanes (598
  line cycles against the bound of 576). Its depth reads in the new
  FIFO_DEPTH register, and the ID version is 3.
* After a core reset the ports wait for the head FIFO's flush as well as
  the error-row clear, at most 715 core cycles, because a full FIFO's
  flush now outlasts the clear and a print started before its end lost
  its first line. The flush needs head_clk, so head_rst_n must be held
  while head_clk is stopped (integration notes 4; an open weakness below).
* The testbench runs the core clock at 7.692 ns by default and reads the
  FIFO depth from the design; the testbench and model are locked as they
  stood at 988c2dd (runs/speed130_function.rst).
* The outline is 2,959.68 by 1,848.42 um (5.471 mm2), pins on the same
  edges in the same order of groups, and the first routed layout confirmed
  it at 51.76%.
* Scan chains run through their strips in bands of 40 um (158 mm of scan
  wire in place of 1,746 mm), which took the global route after the tree
  from 177 gcell edges over capacity to none.
* Each SRAM is clocked early from a clock branch of its own (0.5 ns at the
  banks, 0.4 ns at the error row), and the routed ECO trims an SRAM that
  the routed wires leave more than 0.05 ns too early; the latency check
  reports and holds each offset (specification 7.5, integration notes 3.1).
* The views add the shift mode's constraints (nde_shift.sdc), and `make
  insertion` gives each clock's insertion at each corner.
* No RTL was changed for timing: the RTL is frozen for release 2.0 at
  0d03854, and the reset recovery, the gather's read bus and the
  interpolator's subtraction kept +0.508, +0.232 and +1.115 ns on
  sign-off's extraction (runs/r27_release20.rst, section 4).

Run r27 cloned commit 792f197 into an empty folder and ran `make signoff
THREADS=8 SIGNOFF_FLAGS=--record`, which gave `SIGNOFF PASS nde` on 29
checks with every project script passing, in 99 minutes; `signoff run
signoff/nde.toml --release` on the same build then gave `SIGNOFF PASS
nde` on 30 checks, the record's included (runs/r27_release20.rst, section
7). Release 2.0 is rebuilt from a clean checkout of its commit with

    make signoff THREADS=8
    signoff run signoff/nde.toml --release

beside the same kits and tools. The routed layout repeats exactly at a
fixed thread count (r27 and its rehearsal gave the same routed DEF).

## Release 1.3

Release 1.3 is commit 38ce81b, the release before 2.0, at 115 MHz. Its figures come from run
r23, the clean build of commit 3180e23 (runs/r23_release13.rst), which gave
`SIGNOFF PASS nde` on 29 checks and `SIGNOFF PASS nde_eco` on 31 checks with
every project script passing, and then `SIGNOFF PASS` on 30 and 32 checks
with `--release`. It keeps release 1.2's base and closes the drain's
metal-only fix, which release 1.2 missed by 3.44 ns.

It is rebuilt with

    git checkout 38ce81b
    make signoff

in a clean checkout beside the same kits and tools. The locked limits are
now release 2.0's, with the core clock at 7.692 ns, so sign-off's lock
check of such a rebuild finds 1.3's copy of signoff/nde.limits.toml changed
and fails for both levels; `signoff run signoff/nde.toml --only lock` at
38ce81b gave `SIGNOFF FAIL nde` on that file alone. The layout that the
rebuild makes is release 1.3's, and its timing against 8.695 ns is that of
run r23. The rest of such a rebuild was not run.

## Release 1.2

Release 1.2 is commit ea28013 (run r22, runs/r22_release12.rst), rebuilt
the same way as release 1.3 and with the same failing lock check. Its base
is the base of release 1.3. Its fix missed setup at raster_ready by 3.440
ns and the slew and capacitance limits on its long wires, so its fix must
not be used; release 1.3 replaces it. Its changes against release 1.1 are:

* Spare cells: 35 modules of 16 cells on a 300 um grid, weighted by the
  logic's density, inputs on shared ties and flops on the clock tree
  (specification 7.8, integration notes 9). The first routed repair round
  balances the clock tree's early leaves (specification 7.5).
* The drain (specification 2.10 and 3.8, interface 4.5): after a print that
  ends with lines untaken, the raster takes and discards them, STATUS bit 2
  shows it, a START during it is held, and the ID register's version reads
  2. The controller no longer resets the block between such prints.
* The drain is made from the base's spare cells alone by `make eco` (at
  that commit): the patched RTL (eco/) is synthesized, each changed register is mended at a
  net of its cone or given a term beside its kept logic, the new logic is
  mapped onto the spare kinds and bound to spares, and only the changed nets
  are routed with every other wire held.
* The sky130 reference infers clock gates on the same enables as IHP.

## Release 1.1

Release 1.1 is commit 04e9da7. Its clean build, run r21, passed sign-off
with `make signoff SIGNOFF_FLAGS=--record` from an empty folder and then
`signoff run signoff/nde.toml --release` (runs/r21_release.rst). Its
figures are in runs/runs.rst. Its changes against release 1.0 are:

* The flow times each corner as sign-off does (wire capacitance 1.12 times
  the kit's nominal rules at the slow corner, 0.88 at the fast), and its
  margins come down to the measured difference: setup 0.1 ns, hold 0.075 ns.
* The SRAMs' unused pins and the reset pins of registers without a reset
  share tie cells (592 in place of 2,170 ties and 367 buffers).
* Synthesis puts 302 clock gates with a test enable on the RTL's enables,
  so that 5,777 of the 7,210 core-clock registers are behind a gate (3,776
  in release 1.0).
* Nets of more than 64 sinks get fanout trees clustered by place.
* The outline is sized for the recovered cell area, and the outline and pin
  coordinates changed from release 1.0 (integration notes 2).

## Release 1.0

Release 1.0 is commit f63461f (run r17). It is rebuilt with

    git checkout f63461f
    make signoff

in a clean checkout beside the same kits and tools. The testbench gained
the dead_banks test after 1.0 and was then locked, so sign-off's lock check
of such a rebuild compares 1.0's testbench with today's locked copy and
fails on that test alone; this rebuild was not run. The figures of 1.0 are
in runs/r17_clean_signoff.rst.

## Proved and simulated

The project's `make equivalence` proves the placed netlist equal to the RTL
in CI, and `make equivalence-final` the routed netlist from any start
state, with `make equivalence-final-case` as its bad case (run r27: the routed proof passed, and the bad case found its changed gate).
Sign-off's rtl check leaves 539 of 27,297 compare points (the lanes'
sums) to its random cycles, which the project's routed proof covers.
Shift mode, reset from an unknown state and clock glitches are not in the
proofs: they rest on the scan flush and reset simulations and on
sign-off's crossing checks.

## Status

Closed in release 2.0: the drain in the RTL, testbench and model; the head
FIFO of 320 entries with its FIFO_DEPTH register; the ports' wait for the
flush after a core reset, with its test; the testbench at 7.692 ns, all 12
runs passing on IHP and on the sky130 reference; the global route after
the tree at 0 edges over capacity by the scan chains' order; the SRAMs'
early clocks, with each macro's offset, insertion and routed windows
recorded; routing, the routed ECO and `SIGNOFF PASS nde` at 7.692 ns in
both modes at every corner, with the `--release` run; the project's
checks on the routed layout; the views with both modes' constraints; the
integration notes, port record and run record of release 2.0.

Open:

* The target of at most 7,000 repair and tie cells is missed, as in every
  release: 9,836 repair cells and 860 ties routed in r27 (7,089 and 860
  placed); scan_en and the core reset alone reach 13,057 pins under IHP's
  fanout limit of 8 (`signoff/pending`, `repair_cells`).
* Review finding 54, an open weakness of release 2.0: after a core reset
  the register port waits for the head FIFO's flush handshake, which needs
  head_clk. With head_clk stopped and head_rst_n high, the register port
  stays closed even with an empty FIFO. The integration notes require
  head_rst_n to be held asserted while head_clk is stopped. The locked
  testbench holds the ports' wait for the release; the later change is
  that the register port opens after the clear alone, and a print's first
  line start waits for the flush. Findings 53 and 54 were found and fixed
  or kept within release 2.0's first step and read in its review, with no
  other review.
* The two-lane configuration (LANES = 2) passes the 12 runs of
  `make bench-two-lanes` in CI with release 2.1's RTL, whose flag access
  holds the line start for 3 cycles, so a strobe that meets one gets its
  first head word after 16 cycles (runs/two_lanes.rst). Under release 2.0
  it took 17. It is synthesized once (`make synth-two-lanes`, 23,812 cells
  with the ten SRAMs) and not laid out.
* The sky130 configuration's own mutants (`signoff run
  signoff/nde_sky130.toml --only mutants,coverage`, outside CI) are caught
  29 of 30. The tests reset_register and read_pointer catch 14 (test_mode
  stuck at 1 in the register side's reset synchronizer) and 15 (a clock
  inverted at a read-pointer synchronizer stage). Survivor 10, a clock
  inverted at one head FIFO entry's gate, loads the same word half a cycle
  early and shows at no port in a zero-delay simulation
  (runs/sky130_mutants.rst). IHP's mutants, which CI runs, are all caught.
* The project's latency check at the clock-tree stage (`make checks-cts`,
  not in CI or `make signoff`) fails on r27's tree: on its own wire
  estimate of the placed DEF it reads the flops at 2.107 to 2.469 ns and
  the SRAM offsets at 0.382 to 0.603 ns, five of them more than 0.10 ns
  from the stated figure, where the flow's estimate of the same stage gave
  offsets of 0.407 to 0.550 ns. The routed check, on extraction, passes
  and is the one that judges the offsets (runs/r27_release20.rst, section
  8).
* The sky130 reference has no routed netlist for gate simulation, because
  it is synthesized only (`signoff/pending`); its bench and gate
  simulation of the synthesized netlist pass (`make signoff-reference`).
* The 12 runs took 54 s of simulation in r27's sign-off (87 s with
  other runs beside it), against the 40 s that the plan aims at.
* The kit's metal density rules are not run, because the block has no
  metal fill; fill is the chip's (integration notes 5).
* Crosstalk is not analysed by sign-off.
* The pin placer orders the pins inside each group, and that order changed
  with the outline (integration notes 2); the groups keep their edges and
  their order.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench on both kits, mutants and coverage, the flow through
global placement with its floorplan, tie and scan checks, the equivalence
proof of the placed netlist, the early sign-off run on both kits, the scan
flush, the four-state reset check and the foreign-cell check. `make
signoff` rebuilds the block from a clean checkout to GDS, runs the sign-off
configuration and the project's own checks, among them the routed
netlist's proof; `make signoff SIGNOFF_FLAGS=--record` renews
runs/signoff.csv from that run (it holds release 2.0's run r27), and
`make signoff-reference` runs the sky130 reference's checks. Other targets:
`make bench`, `make synth`, `make place`, `make cts`, `make grt`, `make
final`, `make path-groups`, `make kinds`, `make account`, `make views`,
`make spares`, `make picture`, `make congestion-picture`, `make insertion`,
`make own-checks`, `make equivalence-final`, `make bench-two-lanes`.

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
OpenROAD, Verilator, KLayout, Python 3 with NumPy and `patch`, and the IHP
SG13G2 and sky130 kits under `$PDK_ROOT`. Build outputs go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, with kit wrappers in rtl/ihp and rtl/sky130 |
| model/ | Reference model |
| tb/ | Testbench |
| constraints/ | Constraints for the functional and shift modes |
| flow/ | Layout scripts by stage and block |
| checks/ | The project's own checks on the layout and netlists |
| signoff/ | Sign-off configuration, locked limits and pending list |
| designs/ | Design descriptions for sign-off |
| doc/ | Specification, interface, review table, integration notes, port record |
| runs/ | Run table, run records and sign-off figures |
| tools/ | Tool bindings, synthesis script and tool notes |
