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

![Routed layout, run r15](runs/r15_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip-level notes are in
[doc/integration.rst](doc/integration.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the port record is
[doc/port_record.rst](doc/port_record.rst).

## Targets and results

**The block passes sign-off.** Run r17 rebuilt the frozen RTL (commit
22d8250) from a clean checkout of commit f63461f with `make signoff`, which
gave `SIGNOFF PASS nde` on 29 checks, and every project script passed on the
same build. The layout routes, but the plan's judge
of the placement, 100 gcell edges over capacity after the clock tree, is
missed (492 in r17, `signoff/pending` row `grt_overflow`).

The table gives each target of the specification against the figures
measured on the frozen RTL (commit 22d8250), with the run that gave them.
Timing is sign-off's own, on extracted parasitics with 5% derates, in both
modes at the slow, typical and fast corners. The figures come from the clean
build of run r17 (`make signoff` at commit f63461f), whose sign-off figures
are recorded in runs/signoff.csv.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, every mode and corner (clk 8.695 ns) | >= 0 | +0.082 ns (func, slow); +2.483 typical, +3.106 fast | r17 |
| Hold slack, every mode and corner | >= 0 | +0.131 ns (fast, both modes) | r17 |
| Core clock insertion delay (project's check) | <= 3.0 ns | 1.654 to 2.005 ns to flops, 1.593 to 1.846 ns to SRAMs | r17 |
| Core clock skew over the flops (project's check) | <= 0.40 ns | 0.351 ns | r17 |
| Static IR drop, worst rail | <= 3% (block share 1.5%) | 0.070% (0.84 mV), fed at the chip straps' crossings | r17 |
| DRC, LVS, antenna, router | clean | 0 DRC (no waiver), LVS clean, no antenna or router violation | r17 |
| Keep-out clear of cells and Metal1 to Metal4 | clean | clean (project's check on the routed DEF) | r17 |
| Utilization, cells and macros over core less keep-out | 52.0% +/- 0.5 | 51.78% | r17 |
| Aspect ratio, keep-out | 1.6, 15% | 1.599, 14.99% | r17 |
| Die area (specification's ceiling) | <= 5.64 mm2 | 5.376 mm2 (2,932.32 x 1,833.30 um) | r17 |
| Global route after the clock tree | <= 100 gcell edges over capacity | 492, routed with no violation | r17 |
| Line time, busiest bank case | <= 576 cycles | 529 cycles | bench |
| Latency, strobe to first head word | <= 16 cycles | 12 cycles from the line start, 16 with a flag request meeting the strobe | bench |
| Raster line with a delay-7 row | <= 512 cycles | 511 cycles | bench |
| Head FIFO peak | <= 256 entries | 249 entries | bench |
| Coverage | 90% lines and branches | 99.25% lines, 97.58% branches | r17 |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3% (28 of 30) and 100% (20 of 20) in r17; 100% and 100% with the dead_banks test added after it | r17, CI |
| Cells | about 31,000 placed | 44,374 placed by sign-off's count, 30,634 of them logic, registers and clock gates (specification 7.6) | r17 |
| Power, workload run | | 38.1 mW (clock 9.6 mW) | r17 |
| sky130 reference: testbench and gate simulation | pass | bench 12 of 12 runs, gate simulation of the synthesized netlist 12 of 12 | `make signoff-reference` on the frozen RTL |
| sky130 reference: synthesized cells, macros aside | | 24,789 | `make signoff-reference` on the frozen RTL |

The design is flat, so flat timing across a hierarchy does not apply.

## Release 1.0

Release 1.0 is commit f63461f, whose clean build (run r17) gave the figures
above: `make signoff` from an empty folder with `SIGNOFF PASS nde` and every
project script passing, then `signoff run signoff/nde.toml --release` on the
same build with `SIGNOFF PASS nde` on 30 checks, its figures within the
record of runs/signoff.csv. Commits after it change documents, the comments
of two flow settings and the testbench only. The exit criteria and their evidence are as follows.

| Exit criterion | Evidence |
|---|---|
| The IHP block passes sign-off at every target | r17 and its release run: SIGNOFF PASS, every target in the table above met but the plan's global-route judge |
| The sky130 reference passes the testbench, and the port record is complete | `make signoff-reference`: bench 12 of 12 runs and gate simulation of the synthesized netlist pass; [doc/port_record.rst](doc/port_record.rst) with the r17 figures |
| The routed database leaves the fuse-bank keep-out clear of cells and of Metal1 to Metal4 | project keep-out check on r17's routed DEF: PASS |
| The abstract matches the floorplan, and one clean build meets every criterion | abstract check on r17: 183 of 183 pins matched, keep-out open on Metal1 to Metal4; all of the above from the one clean build r17 |

The hand-off views (GDS, LEF abstract, Liberty at the slow, typical and fast
corners, netlist, SPEF and SDC) are built by `make views` from the final
database and checked by `make checks-views`; the integration notes say how
each was made.

## Status

The RTL is frozen at commit 22d8250. Since the last signed-off RTL (commit
3207d50, runs r08 and r09) it changed for the second review's cases
(findings 18 to 31) and then for routability: the gather forms each nozzle's
compensated value at the read return and stages one entry a nozzle, with the
dead flags from a ring that the error-row read fills 32 positions ahead
(specification 3.3, run r11). That change was reviewed like the plan
(findings 32 to 36), and the routed layouts after it fixed three timing
paths of the compensation units (runs r13 to r16).

Closed: the specification, its review table and the reference model; the RTL
with LANES = 4; the testbench on both kits, with each review case a directed
test or assertion seen to fail first (strobes dropped during a head reset
are now modelled); mutants and coverage; the constraints of both modes; the
flow to GDS on an outline sized for 52%, with a clock tree designed for its
causes (run r12) and an ECO round for hold, slew, capacitance and setup on
the extracted wires; the project's own checks, the hand-off views and their
checks.

Open:

* The global route after the clock tree leaves 492 gcell edges over
  capacity against the plan's 100. They lie at the spine's edges, within
  the 10% of capacity that the global route keeps back, and the router
  cleared every such placement to no violation in a few minutes (runs r11,
  r13). The flow's gate stands at 1,000 (`signoff/pending`, `grt_overflow`).
* Utilization is 51.78%, within the half point of 52.0% but below it: the
  outline was sized before the last RTL change and kept, because a new
  outline means a new placement.
* A print whose last strobes are dropped can end before the raster has taken
  its last lines; the controller must restart the image pipeline with a core
  reset after such a print (review finding 23, integration notes 4).
* The block has 44,374 placed cells against about 31,000 in the
  requirements: logic, registers and clock gates come to 30,634, and repair
  (9,906), tie cells on the SRAMs' test and mask pins (2,170) and the clock
  tree (1,661) make up the rest. LANES stays 4, because with two lanes a
  line takes about 1,040 cycles against the bound of 576.
* The sky130 reference has no routed netlist for gate simulation, because it
  is synthesized only (`signoff/pending`).
* The kit's metal density rules were not run, because the block has no
  metal fill; fill is the chip's (integration notes).
* The mutant check of r17 caught 28 of 30: a row select bit of one bank and
  a whole left-2 share bit survived, real faults that the testbench did not
  show. The directed test dead_banks, added after release 1.0, catches both
  (30 of 30) and was seen to fail on each fault put in by hand; the release's
  own bench and mutant figures are those of r17.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench on both kits, mutants and coverage, the flow through
global placement with its floorplan and scan checks, the equivalence proof of
the placed netlist, the early sign-off run on both kits, the scan flush, the
four-state reset check and the foreign-cell check, in about thirteen minutes.
`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own checks (about 55 minutes),
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv from that run,
and `make signoff-reference` runs the sky130 reference's checks. Other targets:
`make bench`, `make synth`, `make place`, `make final`, `make kinds`,
`make views`, `make picture`, `make own-checks`.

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
