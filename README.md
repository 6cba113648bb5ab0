# Coronado NDE: nozzle data engine

The nozzle data engine turns 8-bit contone raster into 2-bit drop sizes for one
ink channel of a single-pass print bar with 2,048 nozzles. It tracks the press
encoder with a fractional period accumulator, holds the last 16 raster lines in
eight line-buffer banks, gathers each nozzle row's delayed line, moves a dead
nozzle's density to its neighbours and quantizes with error diffusion in four
lanes, and sends the drop words through an asynchronous FIFO to the 60 MHz head
clock. The block is one flat level, `nde` (top module `nde_top`), on IHP SG13G2
at 115 MHz with ten SRAM macros. A sky130 reference configuration,
`nde_sky130`, uses the same RTL at 80 MHz and is synthesized only.

![Routed layout, release 1.1](runs/r20_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip-level notes are in
[doc/integration.rst](doc/integration.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the port record is
[doc/port_record.rst](doc/port_record.rst).

## Targets and results

**Release 1.1 passes sign-off.** Run r21 rebuilt commit 04e9da7 from a clean
checkout with `make signoff SIGNOFF_FLAGS=--record`, which gave `SIGNOFF
PASS nde` on 29 checks, and every project script passed on the same build.
`signoff run signoff/nde.toml --release` on that build then gave
`SIGNOFF PASS nde` on 30 checks with the record of runs/signoff.csv (19 of 19 figures). Release 1.1 keeps the frozen RTL (commit 22d8250) and the
locked testbench, and recovers power and area in synthesis and layout
(specification 7.5 to 7.7, run record runs/r20_recovery.rst).

The table gives each target against release 1.0 (run r17, commit f63461f)
and release 1.1 (run r21). Timing is sign-off's own, on extracted parasitics
with 5% derates, in both modes at the slow, typical and fast corners.

| Target | Limit | 1.0 (r17) | 1.1 (r21) |
|---|---|---|---|
| Setup slack, every mode and corner (clk 8.695 ns) | >= 0, 1.1 aims at +0.05 | +0.082 ns | +0.232 ns |
| Hold slack, every mode and corner | >= 0, 1.1 aims at +0.05 | +0.131 ns | +0.112 ns |
| Core clock insertion delay (project's check) | <= 3.0 ns | 1.654 to 2.005 ns | 1.664 to 1.999 ns |
| Core clock skew over the flops (project's check) | <= 0.40 ns | 0.351 ns | 0.335 ns |
| Static IR drop, worst rail | <= 3% (block share 1.5%) | 0.070% | 0.050% |
| DRC, LVS, antenna, router | clean, no waiver | clean | 0 DRC (no waiver), LVS clean, no antenna or router violation |
| Keep-out clear of cells and Metal1 to Metal4 | clean | clean | clean |
| Utilization, cells and macros over core less keep-out | 52.0% +/- 0.5 | 51.78% | 52.11% |
| Aspect ratio, keep-out | 1.6, 15% | 1.599, 14.99% | 1.599, 14.97% |
| Die area | <= 5.64 mm2; 1.1 below 5.376 | 5.376 mm2 | 5.309 mm2 (2,914.08 x 1,821.96 um) |
| Global route after the clock tree | <= 100 gcell edges over capacity | 492 (missed) | 64 |
| Power, workload run | 1.1 at most 36.0 mW | 38.06 mW (clock 9.58) | 29.31 mW (clock 8.73) |
| Repair and tie cells | 1.1 at most 7,000 | 12,076 | 10,304 (missed, `signoff/pending`) |
| Placed cells | about 31,000 | 44,374 | 40,445 |
| Logic, registers and clock gates | | 30,634 | 28,133 |
| Line time, busiest bank case | <= 576 cycles | 529 cycles | 529 cycles |
| Latency, strobe to first head word | <= 16 cycles | 12 (16 with a flag request) | 12 (16 with a flag request) |
| Raster line with a delay-7 row | <= 512 cycles | 511 cycles | 511 cycles |
| Head FIFO peak | <= 256 entries | 249 entries | 249 entries |
| Coverage | 90% lines and branches | 99.25% lines, 97.58% branches | 99.25% lines, 97.58% branches |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3% and 100% | 100% (30 of 30) and 100% (20 of 20) |
| sky130 reference: testbench and gate simulation | pass | 12 of 12, 12 of 12 | 12 of 12, 12 of 12, rerun after its synthesis inferred clock gates (22,931 cells, `make signoff-reference`) |

The bench figures are the same testbench's on the same RTL. Placed cells
are sign-off's count, which leaves out the ten macros (`make kinds` counts
40,455). The placed cells by kind are in specification 7.6. The design is
flat, so flat timing across a hierarchy does not apply.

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
the routed netlist equal to the RTL, and 533 of 25,668 compare points of the
lanes', compensation units' and interpolator's sums and products rest on its
20,000 random cycles. The project's own run `make equivalence-final` proves
the routed netlist of the final database equal to the RTL from any start
state, outputs and SRAM pins in every cycle with scan_en at 0, which covers
those points, and `make equivalence-final-case` shows that proof failing on
one changed gate of a lane's sum (runs/r17_lane_proof.rst). Shift mode,
reset from an unknown state and clock glitches are not in either proof: they
rest on the scan flush and reset simulations and on sign-off's crossing
checks.

## Status

The RTL is frozen at commit 22d8250, and the testbench and model are locked.

Closed: the specification, its review table and the reference model; the RTL
with LANES = 4; the testbench on both kits; mutants and coverage; the
constraints of both modes; the flow to GDS on an outline sized for 52%, with
a clock tree designed for its causes and an ECO round for hold, slew,
capacitance and setup on the extracted wires; the project's own checks, the
hand-off views and their checks; the recovery of release 1.1 with its
review (findings 37 to 44).

Open:

* The target of at most 7,000 repair and tie cells is missed: release 1.1
  has 9,712 repair cells and 592 ties. The trees of scan_en and the core
  reset alone take about 2,900 buffers for 13,057 pins under the fanout
  limit of 8, and five other attempts are recorded in runs/r20_recovery.rst
  (`signoff/pending`, `repair_cells`).
* The clock gates that synthesis puts on the RTL's enables stand outside
  the RTL's wrappers. The sky130 reference infers them on the same enables,
  and its gated registers differ from IHP's only in the nine bits of the
  head FIFO's write pointer (port record 3). Moving the gates into the RTL
  is a change of the frozen RTL (review finding 41).
* A print whose last strobes are dropped can end before the raster has taken
  its last lines; the controller must restart the image pipeline with a core
  reset after such a print (review finding 23, integration notes 4).
* The sky130 reference has no routed netlist for gate simulation, because it
  is synthesized only (`signoff/pending`).
* The kit's metal density rules were not run, because the block has no
  metal fill; fill is the chip's (integration notes).
* Crosstalk is not analysed by sign-off. The layout tool's own cures for
  nets near switching neighbours (reset pins, SRAM inputs) stay on.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench on both kits, mutants and coverage, the flow through
global placement with its floorplan, tie and scan checks, the equivalence
proof of the placed netlist, the early sign-off run on both kits, the scan
flush, the four-state reset check and the foreign-cell check, in about
seven minutes. `make signoff` rebuilds the block from a clean checkout to GDS
and runs the whole sign-off and the project's own checks, among them the
routed netlist's proof. Its wall time has ranged from 54 to 98 minutes
(release 1.1's clean build, run r21: 7 minutes to GDS, 42 of sign-off and
12 of the project's scripts), most of it the DRC deck, which took 13 to 87
minutes in the runs seen and slows most when other runs share the machine. `make signoff SIGNOFF_FLAGS=--record` renews
runs/signoff.csv from that run, and `make signoff-reference` runs the sky130
reference's checks. Other targets: `make bench`, `make synth`, `make place`,
`make final`, `make kinds`, `make account`, `make views`, `make picture`,
`make own-checks`, `make equivalence-final`.

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
OpenROAD, Verilator, KLayout and Python 3, and the IHP SG13G2 and sky130 kits
under `$PDK_ROOT`. Build outputs go to `build/`.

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
