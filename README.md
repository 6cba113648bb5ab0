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
1.2 added spare cells to the base and a functional fix made in the metal
masks alone, the level `nde_eco`: a print whose last strobes are dropped no
longer leaves its untaken raster lines for the next print. Release 1.3
closes that fix at sign-off on the same base.

![Routed layout, release 1.3 after its metal-only fix (run r23)](runs/r23_eco.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip-level notes are in
[doc/integration.rst](doc/integration.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the port record is
[doc/port_record.rst](doc/port_record.rst).

## Targets and results

**Release 1.3 passes sign-off for the base and for its metal-only fix.**
Run r23 rebuilt the block from a clean checkout of commit 3180e23 with
`make signoff SIGNOFF_FLAGS=--record`, which gave `SIGNOFF PASS nde` on 29
checks and `SIGNOFF PASS nde_eco` on 31 checks with every project script
passing. `signoff run signoff/nde.toml --release` and `signoff run
signoff/nde_eco.toml --release` on that build then gave `SIGNOFF PASS nde:
30 passed` and `SIGNOFF PASS nde_eco: 32 passed`, each with the record (19
of 19 figures). The base of r23 is release 1.2's base: its routed and final
DEFs have the same checksums as run r22's. Release 1.2's fix missed setup
by 3.44 ns and must not be used (runs/r23_release13.rst gives the cause).

The table gives each target for release 1.2 (run r22), base and fix, and
for release 1.3's fix (run r23). Timing is sign-off's own, on extracted
parasitics with 5% derates, in both modes at the slow, typical and fast
corners.

| Target | Limit | 1.2 base (r22, = r23 base) | 1.2 fix (r22) | 1.3 fix (r23) |
|---|---|---|---|---|
| Setup slack, every mode and corner (clk 8.695 ns) | >= 0, aim +0.05 | +0.132 ns | -3.440 ns slow, -0.050 typical (missed) | +0.131 ns (base lane path); raster_ready +0.162 ns |
| Hold slack, every mode and corner | >= 0, aim +0.05 | +0.105 ns | +0.105 ns | +0.105 ns |
| Slew, capacitance, fanout | Liberty limits | clean | 7 slew and 3 capacitance misses (missed) | clean |
| Core clock insertion delay (project's check) | <= 3.0 ns | 1.837 to 2.173 ns | 1.837 to 2.173 ns | 1.837 to 2.173 ns |
| Core clock skew over the flops (project's check) | <= 0.40 ns | 0.336 ns | 0.336 ns | 0.336 ns |
| Static IR drop, worst rail | <= 3% (block share 1.5%) | 0.061% | 0.061% | 0.061% |
| DRC, LVS, antenna, router | clean, no waiver | clean | clean | clean (3 antenna bridges on Metal4) |
| Keep-out clear of cells and Metal1 to Metal4 | clean | clean | clean | clean |
| Utilization, cells and macros over core less keep-out | 52.0% +/- 0.5 | 52.34% | 52.34% | 52.34% |
| Die area | <= 5.64 mm2 | 5.309 mm2 | 5.309 mm2 | 5.309 mm2 |
| Global route after the clock tree | <= 100 edges over capacity | 73 | base's | base's |
| Power, workload run | at most 36.0 mW | 30.19 mW | 30.21 mW | 30.20 mW |
| Repair and tie cells | at most 7,000 | 10,529 (missed) | base's | base's |
| Spare cells | about 2% of 28,133 | 560 in 35 modules | 59 logic and 3 flops taken | 57 logic and 3 flops taken |
| Metal-only fix | no cell added, removed, moved, resized | | 0, 0, 0, 0; 402 nets rerouted | 0, 0, 0, 0; 231 nets rerouted |
| Masks changed by the fix | Metal1 to Metal4, Via1 to Via3 | | Metal1 to Metal4, Via1 to Via3 | Metal1 to Metal4, Via1 to Via3 (project's check) |
| Equivalence of the routed netlist | proved | proved | proved against the patched RTL | proved against the patched RTL |
| Bad case of that proof | difference found | undecided (open) | undecided (open) | difference found, base and fix |
| Line time, busiest bank case | <= 576 cycles | 529 cycles | 529 cycles | 529 cycles |
| Latency, strobe to first head word | <= 16 cycles | 12 | 12 | 12 |
| Coverage | 90% lines and branches | 99.25%, 97.58% | 99.26%, 97.61% | 99.26%, 97.61% |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 100% | 100%, 100% | 100%, 100% |
| Finding 23, lines left after late dropped strobes | no controller reset | controller rule | drained by the block | drained by the block |

Placed cells by kind are in specification 7.6 (41,338 in the base by `make
kinds`, 41,328 by sign-off's count). The design is flat, so flat timing
across a hierarchy does not apply.

## Release 1.3

Release 1.3 is commit 38ce81b. Commits after it change documents, and
tidy the ECO's binding script (one cell-centre helper, the patch's gate
order found once), after which `make eco` gave the same routed and final
DEFs.
Its figures come from run r23, the clean build of commit 3180e23
(runs/r23_release13.rst). The commits between them fold two wire walks of
the ECO's routing script into one, reword a comment, keep the ECO stage
from printing a harmless error and add the tools' notes; `make eco` at
38ce81b gave routed and final DEFs byte for byte equal to r23's, and CI
passed there from a fresh clone.
It keeps release 1.2's base, spare plan and RTL patch, and changes the
ECO's scripts and settings:

* A base net that the patch taps keeps its wires and gains a routed branch
  to the new pin, where release 1.2 routed every such net again whole
  among the held wires (one grew from 356 um to 2,621 um).
* A register fed through buffers and inverters is mended ahead of them, so
  raster_ready's fix sits beside the raster's logic and the base's chain
  keeps driving the long wire to the flop.
* The binding takes taps at the nearest copy of either polarity, puts gates
  behind late inputs first and towards them, and then anneals the binding
  on a slow-corner estimate of the patch's paths.
* A routed branch over the antenna ratio gets a Metal4 bridge.
* Free spare cells are left out of the netlist of the routed proofs, whose
  bad case ends with the difference again.

Release 1.2 is rebuilt with

    git checkout ea28013
    make signoff

in a clean checkout beside the same kits and tools, which gives its base
and its failing fix (run r22 did so from 066f6fd, whose base inputs are
the same). Release 1.1 is rebuilt the same way from commit 04e9da7 (run
r21 did so).

## Release 1.2

Release 1.2 is commit ea28013 (run r22, runs/r22_release12.rst). Its base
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
* The drain is made from the base's spare cells alone by `make eco`: the
  patched RTL (eco/) is synthesized, each changed register is mended at a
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

Sign-off's rtl check proves the outputs, macro inputs, clocks and resets of
the routed netlist equal to the RTL, and leaves some of the lanes',
compensation units' and interpolator's sums and products to its 20,000
random cycles. The project's own run `make equivalence-final` proves the
routed netlist of the base equal to the frozen RTL from any start state,
and `make eco-equivalence` the fix's routed netlist equal to the patched RTL
(both passed in r23). Their bad cases, `make equivalence-final-case` and
`make eco-equivalence-case` with one changed gate of a lane's sum, found
the difference in r23. The netlists that these proofs read leave out the
spare cells that drive no net, since no compare point can see them; with
release 1.2's 70 unpaired spare flops in, the bad case ended undecided.
Sign-off's equiv check compares the fix's netlist with the patched RTL's
synthesis, register by register. Shift mode, reset from an unknown state
and clock glitches are not in either proof: they rest on the scan flush
and reset simulations and on sign-off's crossing checks.

## Status

The RTL is frozen at commit 22d8250, and the RTL, testbench and model are
locked. The drain lives in eco/ as patches that `make eco-sources` applies
to a copy.

Closed: the specification, its review table and the reference model; the RTL
with LANES = 4; the testbench on both kits; mutants and coverage; the
constraints of both modes; the flow to GDS on an outline sized for 52%, with
a clock tree designed for its causes and a balance of its early leaves, and
an ECO round for hold, slew, capacitance and setup on the extracted wires;
the project's own checks, the hand-off views and their checks; the
recovery of release 1.1; the spare cells of release 1.2; the drain's RTL
patch, its tests and its review (findings 45 to 47, the two serious ones
fixed); the metal-only fix of release 1.3, signed off, proved equal to the
patched RTL, with no cell added, removed, moved or resized and Via4,
Metal5, TopVia1 and TopMetal1 unchanged; the bad case of the routed proofs.

Open:

* The target of at most 7,000 repair and tie cells is missed: the base of
  releases 1.2 and 1.3 has 9,763 repair cells and 766 ties. The trees of
  scan_en and the core reset alone take about 2,900 buffers for 13,057 pins
  under the fanout limit of 8 (`signoff/pending`, `repair_cells`).
* Three base gates that the fix leaves dead keep 10 inputs on their nets
  (29.9 fF, 1.16 nW in all), for want of a tie cell within the ties
  check's bounds.
* The ECO pairs the base's nets with the patched netlist's by random
  simulation, which passed two wrong mends; the proof of the routed
  netlist caught both, and the settings in flow/nde/patch.tcl rebuild
  rdata_held[8] whole and bar the wrong mend of rdata_held[9]. The fix's
  binding rests on its own estimate of the patch's timing, which read
  raster_ready's path about 0.3 ns kinder than sign-off, and the flow's
  timing read it 0.09 ns kinder; the margin at raster_ready is +0.162 ns.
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
changed. Run r23 took 79 minutes in all, most of it the two DRC decks,
which ran side by side. `make signoff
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
| eco/ | The drain's patches to the RTL, model and testbench |
| constraints/ | Constraints for the functional and shift modes |
| flow/ | Layout scripts by stage and block |
| checks/ | The project's own checks on the layout and netlists |
| signoff/ | Sign-off configuration, locked limits and pending list |
| designs/ | Design descriptions for sign-off |
| doc/ | Specification, interface, review table, integration notes, port record |
| runs/ | Run table, run records and sign-off figures |
| tools/ | Tool bindings, synthesis script and tool notes |
