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

Release 1.3 is the last release: commit 38ce81b, signed off at 115 MHz
(run r23). The head of the repository holds release 2.0 in progress, a
faster speed grade of the same block with the core clock at 130 MHz
(7.692 ns) and every other target kept. Its first step is done here: the
function at the new clock ratio and a trial placement. It is not signed off.

![Placement of release 2.0 at the head, trial run r25 at 130 MHz](runs/r25_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip-level notes are in
[doc/integration.rst](doc/integration.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the port record is
[doc/port_record.rst](doc/port_record.rst).

## Targets and results

The table gives each target with release 2.0's limit, release 1.3's signed-off
figures (run r23, 115 MHz, sign-off's own timing on extracted parasitics in
both modes at three corners), and the head's figures. The head's function
figures come from `make bench` and `make mutants` at commit e6ff475, and
the same figures came again at 3c81511, the head's testbench
(runs/speed130_function.rst). Its layout figures come from trial run r25 at
commit e6ff475, the flow's own estimates at placement and after the clock
tree, with no routing and no sign-off run (runs/r24_trial130.rst, which
also gives run r24's path groups and SRAM windows).

| Target | Limit (release 2.0) | Release 1.3 (r23, 8.695 ns) | Head (2.0 step 1, 7.692 ns) |
|---|---|---|---|
| Setup slack, every mode and corner | >= 0 | +0.131 ns (signed off) | +0.106 ns placed, +0.117 ns after the tree, a bank read (flow, not signed off); r24 read -0.156 ns with a read register drawn into the spine |
| Hold slack, every mode and corner | >= 0 | +0.105 ns | +0.076 ns after the tree (flow) |
| Slew, capacitance, fanout | Liberty limits | clean | not run |
| Core clock insertion delay (project's check) | <= 3.0 ns | 1.837 to 2.173 ns | 2.047 to 2.359 ns after the tree, estimated wires |
| Core clock skew over the flops (project's check) | <= 0.40 ns | 0.336 ns | 0.311 ns after the tree |
| Static IR drop, worst rail | <= 3% (block goal 1.5%) | 0.061% | not run |
| DRC, LVS, antenna | clean, no waiver | clean | not run |
| Keep-out clear of cells and Metal1 to Metal4 | clean | clean | clean at placement |
| Utilization, cells and macros over core less keep-out | 52.0% +/- 0.5 | 52.34% routed | 50.44% placed, on an outline sized for an estimated routed area |
| Die area | <= 5.64 mm2 | 5.309 mm2 | 5.471 mm2 |
| Global route after the clock tree | <= 100 edges over capacity | 73 | 177 (missed) |
| Power, workload run | <= 40.0 mW (36.0 at 115 MHz) | 30.20 mW | not run |
| Repair and tie cells | at most 7,000 | 10,529 (missed) | 8,812 placed, before the tree (missed) |
| Line time, busiest bank case | <= 576 cycles | 529 cycles | 529 cycles |
| Head FIFO high-water mark | within its depth | 249 of 256 | 280 of 320 |
| Latency, strobe to first head word | <= 12 (16 with a flag access) | 12 | 12 |
| Coverage, lines and branches | 90% | 99.26%, 97.61% | 99.27%, 97.70% |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 100% | 100%, 100% |
| Equivalence of the placed netlist (CI) | proved | proved | proved (r25) |

## Release 2.0, step 1

The head changes release 1.3 as follows.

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
  the error-row clear, because a full FIFO's flush (about 715 core cycles)
  now outlasts the clear, and a print started before its end lost its
  first line. The new bench case reset_full fails without the wait.
* The testbench runs the core clock at 7.692 ns by default and reads the
  FIFO depth from the design. Each changed hunk of tb/ is listed with its
  reason in runs/speed130_function.rst; the testbench and model are locked
  after this step.
* The constraints of both modes are at 7.692 ns, the outline is sized again
  for 52% (2,959.68 by 1,848.42 um, pins on the same edges in the same
  order of groups), and the placed repair gains a second setup pass on the
  legal placement. `make path-groups` gives the setup of each path group
  and each SRAM's read and write windows (runs/r24_trial130.rst).

## Release 1.3

Release 1.3 is commit 38ce81b, the last release. Its figures come from run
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
state, with `make equivalence-final-case` as its bad case (release 1.3's
figures: both passed in r23, and the bad case found its difference). No
routed netlist of release 2.0 exists yet. Sign-off's rtl check leaves some
of the lanes', compensation units' and interpolator's sums and products to
its random cycles, which the project's routed proof covers. Shift mode,
reset from an unknown state and clock glitches are not in the proofs: they
rest on the scan flush and reset simulations and on sign-off's crossing
checks.

## Status

Closed at the head (release 2.0, step 1): the drain in the RTL, testbench
and model, and `nde_eco` removed from the head; the head FIFO of 320
entries with its FIFO_DEPTH register; the ports' wait for the flush after
a core reset, with its test; the testbench at 7.692 ns with the depth read
from the design, all 12 runs passing on IHP and on the sky130 reference;
mutants and coverage at the thresholds; constraints of both modes at 7.692
ns; the trial to placement and the clock tree with its path-group and SRAM
window tables and cell account (runs r24 and r25); the placed netlist
proved equal to the RTL again once the FIFO's read was defined for every
address value; review rows 48 to 52 for the speed grade's findings and
row 53 for the flush fault.

Open:

* Setup at 7.692 ns is not closed. The flow's estimate of r25 meets it
  (+0.106 ns placed, +0.117 ns after the tree), but the SRAM read windows
  are thin (+0.117 to +0.248 ns after the tree), and in r24 the placer drew
  one bank read register 1,200 um into the spine (-0.156 ns). The early
  macro clocks of the closure answer it (review finding 51). Nothing of
  release 2.0 is routed or signed off.
* The global route after the tree has 177 gcell edges over capacity in r25
  against the flow's gate of 100, along the spine's east edge and beside
  the keep-out (124 to 451 over the trial's runs, 217 for the 115 MHz flow
  of the same RTL; `signoff/pending`, `global_route_edges`).
* The outline is sized from an estimated routed cell area, to be sized
  again from the first routed run.
* The target of at most 7,000 repair and tie cells is missed, as in every
  release: 8,812 placed before the tree in r25, 10,529 routed in r22
  (`signoff/pending`, `repair_cells`).
* Runs of the sky130 configuration's own mutants (`signoff run
  signoff/nde_sky130.toml --only mutants,coverage`, outside CI) passed
  their thresholds with three survivors: a clock inverted at one head FIFO
  entry's gate and at a read-pointer synchronizer stage, and test_mode
  stuck at 1 in the register side's reset synchronizer
  (runs/speed130_function.rst). A new reset_core check catches the same
  bypass of the core's synchronizer, but none was written for these three. IHP's mutants, which CI
  runs, are all caught.
* The 12 runs took 39.7 to 49 s of simulation in this step's runs (47 s in
  the CI run of 53047bc), against the 40 s that the plan aims at.
* The two-lane configuration (LANES = 2) misses: `make bench-two-lanes`
  passes 9 of the 12 runs (runs/two_lanes.rst). Its first head word comes
  13 cycles after the line start (12 at four lanes), so a strobe that meets
  a FLAGS write gets it after 17 cycles, over the specification's 16; the
  strobe_steps, reset_core and raster_end cases fail on stimulus timed for
  four lanes. It is not in CI.
* The ports' wait for the flush after a core reset (review finding 53) was
  found and fixed within this step and has had no independent review.
* The sky130 reference has no routed netlist for gate simulation, because it
  is synthesized only (`signoff/pending`).
* The kit's metal density rules are not run, because the block has no metal
  fill; fill is the chip's (integration notes).
* Crosstalk is not analysed by sign-off.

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
runs/signoff.csv from that run (it still holds release 1.3's run r23), and
`make signoff-reference` runs the sky130 reference's checks. Other targets:
`make bench`, `make synth`, `make place`, `make cts`, `make grt`, `make
final`, `make path-groups`, `make kinds`, `make account`, `make views`,
`make spares`, `make picture`, `make own-checks`, `make equivalence-final`,
`make bench-two-lanes`.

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
