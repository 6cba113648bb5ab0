# Coronado NDE: nozzle data engine

The nozzle data engine turns 8-bit contone raster into 2-bit drop sizes for one
ink channel of a single-pass print bar with 2,048 nozzles. It tracks the press
encoder with a fractional period accumulator, holds the last 16 raster lines in
eight line-buffer banks, gathers each nozzle row's delayed line, moves a dead
nozzle's density to its neighbours and quantizes with error diffusion in four
lanes, and sends the drop words through an asynchronous FIFO to the 60 MHz head
clock. The block is one flat level, `nde` (top module `nde_top`), on IHP SG13G2
at 115 MHz with ten SRAM macros. A sky130 reference configuration,
`nde_sky130`, uses the same RTL at 80 MHz and is synthesized only. Release
1.2 adds spare cells to the base and a functional fix made in the metal
masks alone, the level `nde_eco`: a print whose last strobes are dropped no
longer leaves its untaken raster lines for the next print.

![Routed layout, release 1.2 after its metal-only fix (run r22)](runs/r22_eco.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip-level notes are in
[doc/integration.rst](doc/integration.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the port record is
[doc/port_record.rst](doc/port_record.rst).

## Targets and results

**Release 1.2's base passes sign-off; its metal-only fix does not.** Run
r22 rebuilt the block from a clean checkout of commit 066f6fd with `make
signoff SIGNOFF_FLAGS=--record`, which gave `SIGNOFF PASS nde` on 29 checks
for the base with its spare cells, and `signoff run signoff/nde.toml
--release` on that build gave `SIGNOFF PASS nde` on 30 checks with the
record (19 of 19 figures). The fix, level `nde_eco`, was rebuilt in the same
checkout at ea28013 and passed 29 checks with `--record`: the frozen check
(no cell added, removed, moved or resized, and Via4, Metal5, TopVia1 and
TopMetal1 unchanged), both equivalence checks, the patched testbench,
mutants, coverage and its fault, DRC, LVS, routing, the drop and the goals.
It misses setup at raster_ready and the slew and capacitance limits on its
long wires, which stand in `signoff/pending` (runs/r22_release12.rst).

The table gives each target against release 1.1 (run r21, commit 04e9da7)
and release 1.2 (run r22), for the base and the fix. Timing is sign-off's
own, on extracted parasitics with 5% derates, in both modes at the slow,
typical and fast corners.

| Target | Limit | 1.1 (r21) | 1.2 base (r22) | 1.2 fix (r22) |
|---|---|---|---|---|
| Setup slack, every mode and corner (clk 8.695 ns) | >= 0, aim +0.05 | +0.232 ns | +0.132 ns | -3.440 ns slow, -0.050 typical (missed) |
| Hold slack, every mode and corner | >= 0, aim +0.05 | +0.112 ns | +0.105 ns | +0.105 ns |
| Core clock insertion delay (project's check) | <= 3.0 ns | 1.664 to 1.999 ns | 1.837 to 2.173 ns | 1.837 to 2.173 ns |
| Core clock skew over the flops (project's check) | <= 0.40 ns | 0.335 ns | 0.336 ns | 0.336 ns |
| Static IR drop, worst rail | <= 3% (block share 1.5%) | 0.050% | 0.061% | 0.061% |
| DRC, LVS, antenna, router | clean, no waiver | clean | clean | clean (8 Metal4 faults of the first build mended) |
| Slew, capacitance, fanout | Liberty limits | clean | clean | 7 slew and 3 capacitance misses (missed) |
| Keep-out clear of cells and Metal1 to Metal4 | clean | clean | clean | clean |
| Utilization, cells and macros over core less keep-out | 52.0% +/- 0.5 | 52.11% | 52.34% | 52.34% |
| Die area | <= 5.64 mm2; 1.1 below 5.376 | 5.309 mm2 | 5.309 mm2 | 5.309 mm2 |
| Global route after the clock tree | <= 100 edges over capacity | 64 | 73 | base's |
| Power, workload run | at most 36.0 mW | 29.31 mW | 30.19 mW (clock 9.26) | 30.21 mW |
| Repair and tie cells | at most 7,000 | 10,304 (missed) | 10,529 (missed) | base's |
| Spare cells | about 2% of 28,133 | none | 560 in 35 modules | 36 gates and 3 flops taken |
| Metal-only fix | no cell added, removed, moved, resized | | | 0, 0, 0, 0; 402 nets rerouted |
| Masks changed by the fix | Metal1 to Metal4, Via1 to Via3 | | | Metal1 to Metal4, Via1 to Via3 (project's check) |
| Equivalence of the routed netlist | proved | proved | proved | proved against the patched RTL |
| Line time, busiest bank case | <= 576 cycles | 529 cycles | 529 cycles | 529 cycles |
| Latency, strobe to first head word | <= 16 cycles | 12 | 12 | 12 |
| Coverage | 90% lines and branches | 99.25%, 97.58% | 99.25%, 97.58% | 99.26%, 97.61% |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 100% | 100%, 100% | 100%, 100% |
| Finding 23, lines left after late dropped strobes | no controller reset | controller rule | controller rule | drained by the block |

Placed cells by kind are in specification 7.6 (41,338 in the base by `make
kinds`, 41,328 by sign-off's count). The design is flat, so flat timing
across a hierarchy does not apply.

## Release 1.2

Release 1.2 is commit ea28013 (run r22, runs/r22_release12.rst). Its base
is the clean build of commit 066f6fd; the fix was rebuilt in that checkout
at ea28013, whose two commits change the fix's splice script and the scan
flush's reading of spare flops, and no input of the base. Commits after
ea28013 change documents, the pending list and the sign-off record, and
tidy the fix's scripts (a shared forced-cone walk, the binding's disused
refinement removed, one window test, a missing stub list made an error):
`make eco` after them gave routed and final DEFs byte for byte equal to
r22's.

Its changes against release 1.1 are:

* Spare cells: 35 modules of 16 cells on a 300 um grid, weighted by the
  logic's density, inputs on shared ties and flops on the clock tree
  (specification 7.8, integration notes 9). The first routed repair round
  balances the clock tree's early leaves (specification 7.5).
* The drain (specification 2.10 and 3.8, interface 4.5): after a print that
  ends with lines untaken, the raster takes and discards them, STATUS bit 2
  shows it, a START during it is held, and the ID register's version reads
  2. The controller no longer resets the block between such prints.
* The drain is made from the base's spare cells alone by `make eco`: the
  patched RTL (eco/) is synthesized, each changed register is mended at a
  net of its cone or given a term beside its kept logic, the new logic is
  mapped onto the spare kinds and bound to spares, and only the changed nets
  are routed with every other wire held.
* The sky130 reference infers clock gates on the same enables as IHP.

Release 1.1 is rebuilt with

    git checkout 04e9da7
    make signoff

in a clean checkout beside the same kits and tools (run r21 did so).

## Release 1.1

Release 1.1 is commit 04e9da7. Its clean build, run r21, gave the figures
above: `make signoff SIGNOFF_FLAGS=--record` from an empty folder, with
`SIGNOFF PASS nde` and every project script passing, runs/signoff.csv
renewed from that run, and then `signoff run signoff/nde.toml --release` on
the same build (runs/r21_release.rst). Commits after it change documents
only. Its changes against release 1.0 are:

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
in the table above and in runs/r17_clean_signoff.rst.

## Proved and simulated

Sign-off's rtl check proves the outputs, macro inputs, clocks and resets of
the routed netlist equal to the RTL, and leaves some of the lanes',
compensation units' and interpolator's sums and products to its 20,000
random cycles. The project's own run `make equivalence-final` proves the
routed netlist of the base equal to the frozen RTL from any start state,
and `make eco-equivalence` the fix's routed netlist equal to the patched RTL
(both passed in r22). Their bad case, `make equivalence-final-case` with
one changed gate of a lane's sum, found the difference on release 1.1 and
ends undecided on release 1.2 (open). Sign-off's equiv check compares the
fix's netlist with the patched RTL's synthesis, register by register, and
passed. Shift mode, reset from an unknown state and clock glitches are not
in either proof: they rest on the scan flush and reset simulations and on
sign-off's crossing checks.

## Status

The RTL is frozen at commit 22d8250, and the RTL, testbench and model are
locked. Release 1.2's function change lives in eco/ as patches that `make
eco-sources` applies to a copy.

Closed: the specification, its review table and the reference model; the RTL
with LANES = 4; the testbench on both kits; mutants and coverage; the
constraints of both modes; the flow to GDS on an outline sized for 52%, with
a clock tree designed for its causes and a balance of its early leaves, and
an ECO round for hold, slew, capacitance and setup on the extracted wires;
the project's own checks, the hand-off views and their checks; the
recovery of release 1.1; the spare cells of release 1.2; the drain's RTL
patch, its tests and its review (findings 45 to 47, the two serious ones
fixed); the metal-only fix proved equal to the patched RTL, with no cell
added, removed, moved or resized and Metal5 and TopMetal1 unchanged.

Open:

* The fix misses setup at raster_ready (-3.440 ns at the slow corner,
  -0.050 ns at the typical one) and the slew and capacitance limits on its
  long wires (7 and 3 pins), because the term before that flop needs two
  cells of a kind that the nearest spare module holds once
  (`signoff/pending`, runs/r22_release12.rst). The fix is therefore not
  signed off, and release 1.1 stays the tape-out database until a spare plan
  with more cells near the raster.
* The bad case of the routed netlist's proof ends undecided on release
  1.2's base and fix, where release 1.1's found the difference; the proofs
  themselves pass (`signoff/pending`, `equivalence_final_case`).
* The target of at most 7,000 repair and tie cells is missed: the base of
  release 1.2 has 9,763 repair cells and 766 ties. The trees of scan_en and
  the core reset alone take about 2,900 buffers for 13,057 pins under the
  fanout limit of 8 (`signoff/pending`, `repair_cells`).
* Four base gates that the fix leaves dead keep 11 inputs on their nets,
  for want of a tie cell within the ties check's bounds.
* The ECO's binding rests on random simulation to pair the base's nets with
  the patched netlist's; one such pairing was wrong in a build before r22,
  and the proof of the routed netlist caught it. That register is rebuilt
  whole by a setting (flow/nde/patch.tcl).
* The sky130 reference has no routed netlist for gate simulation, because it
  is synthesized only, and the drain is not applied to it (`signoff/pending`).
* The kit's metal density rules were not run, because the block has no
  metal fill; fill is the chip's (integration notes).
* Crosstalk is not analysed by sign-off. The layout tool's own cures for
  nets near switching neighbours (reset pins, SRAM inputs) stay on.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench on both kits and on the patched sources of release
1.2, mutants and coverage, the flow through global placement with its
floorplan, tie and scan checks, the equivalence proof of the placed
netlist, the early sign-off run on both kits, the scan flush, the
four-state reset check and the foreign-cell check, in about eight minutes.
`make signoff` rebuilds the base and the fix from a clean checkout to GDS,
runs both sign-off configurations side by side and the project's own
checks, among them both routed netlists' proofs and the masks that the fix
changed. Run r22 took 71 minutes in all, most of it the two DRC decks,
which ran side by side for about 50 minutes. `make signoff
SIGNOFF_FLAGS=--record` renews runs/signoff.csv from that run, and `make
signoff-reference` runs the sky130 reference's checks. Other targets: `make
bench`, `make eco-bench`, `make synth`, `make place`, `make final`, `make
eco`, `make kinds`, `make account`, `make views`, `make eco-views`, `make
spares`, `make picture`, `make own-checks`, `make equivalence-final`, `make
eco-equivalence`, `make eco-masks`.

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
OpenROAD, Verilator, KLayout, Python 3 with NumPy and `patch`, and the IHP SG13G2 and sky130 kits
under `$PDK_ROOT`. Build outputs go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, with kit wrappers in rtl/ihp and rtl/sky130 |
| model/ | Reference model |
| tb/ | Testbench |
| eco/ | Release 1.2's patches to the RTL, model and testbench |
| constraints/ | Constraints for the functional and shift modes |
| flow/ | Layout scripts by stage and block |
| checks/ | The project's own checks on the layout and netlists |
| signoff/ | Sign-off configuration, locked limits and pending list |
| designs/ | Design descriptions for sign-off |
| doc/ | Specification, interface, review table, integration notes, port record |
| runs/ | Run table, run records and sign-off figures |
| tools/ | Tool bindings, synthesis script and tool notes |
