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

![Routed layout, run r08](runs/r08_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip-level notes are in
[doc/integration.rst](doc/integration.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the port record is
[doc/port_record.rst](doc/port_record.rst).

## Targets and results

Run r08 passed every check of the sign-off command (`SIGNOFF PASS`) and the
project's own checks on the routed layout of the flow at commit d9450f6 with
the RTL at commit 3207d50. Run r09, `make signoff` from a clean build at
commit 87ec990, reproduced it exactly. The table gives each target of the specification
against the figure measured, with the run that gave it. Timing is sign-off's
own, on extracted parasitics with 5% derates, in both modes at the slow,
typical and fast corners.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, every mode and corner (clk 8.695 ns) | >= 0 | +0.263 ns (func, slow) | r08 |
| Hold slack, every mode and corner | >= 0 | +0.089 ns (fast) | r08 |
| Core clock insertion delay, to flop and SRAM clock pins | <= 3.0 ns | 1.571 to 2.210 ns, slow corner | r08, latency check |
| Static IR drop, worst rail | <= 3% (block share 1.5%) | 0.138% (1.65 mV) | r08 |
| DRC, LVS, antenna, router | clean | clean | r08 |
| Keep-out clear of cells and Metal1 to Metal4 | clean | clean | r08, keep-out check |
| Utilization, cells and macros over core less keep-out | 52% | 53.33% routed, 52.1% placed | r08, utilization check |
| Aspect ratio, keep-out | 1.6, 15% | 1.600, 15.01% | r08 |
| Line time, busiest bank case | <= 576 cycles | 530 cycles | r08, bench |
| Latency, strobe to first head word | <= 16 cycles | 13 cycles | r08, bench |
| Raster line with a delay-7 row | <= 512 cycles | 511 cycles | r08, bench |
| Head FIFO peak | <= 256 entries | 249 entries | r08, bench |
| Coverage | 90% lines and branches | 99.2% lines, 97.2% branches | r08 |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7%, 100% | r08 |
| Placed cells | about 31,000 | 39,148 | r08 |
| Power, workload run | | 35.9 mW | r08 |
| sky130 reference: testbench and gate simulation | pass | 12 of 12 runs each | sky130_ref |
| sky130 reference: cells, slack at 12.5 ns | | 21,355 cells, see the port record | sky130_ref |

The design is flat, so flat timing across a hierarchy does not apply.

## Status

RTL freeze is declared at commit 3207d50, the RTL of run r08. Later RTL
changes need a reason from a report, a review or a failing test, named in the
commit message. The outline for 52% utilization at aspect 1.6, computed from
r08's routed cell area of 0.746 mm2, is about 2,872 by 1,795 um with a keep-out
of about 894 by 864 um (15%). The layout of r08 still uses the trial outline of
2,835.84 by 1,772.82 um, which its routed cells fill to 53.3%. The freeze
outline is applied in the next pass.

Closed: the specification and its review table, the reference model, the RTL
at full size with LANES = 4, the testbench on both kits, the constraints of
both modes, the flow to GDS with scan, clock tree, routing and hold repair, a
passing sign-off run of the IHP block, the project's own checks, and the
sky130 reference's checks and figures.

Open:

* The freeze outline is not yet applied, so routed utilization is 53.3%
  against 52% (within the utilization check's tolerance of 1.5 points).
* The block has 39,148 placed cells against about 31,000 in the requirements:
  1,528 clock-tree buffers and 2,170 tie cells on the SRAMs' BIST and mask pins
  are among them. LANES stays 4, because with two lanes a line takes about
  1,040 cycles against the bound of 576. Sharing the tie cells up to the
  fanout limit of 8 was tried, but the layout tool's repair gives every macro
  pin its own tie cell again, so the 2,170 tie cells stay.
* One mutant survives: an inverted index bit of a read-data select, which the
  simulator wraps back into range, so no test can observe it.
* The sky130 reference has no routed netlist for gate simulation, because it
  is synthesized only (signoff/pending).
* The rows between the two error-row macros lie between TopMetal1 stripes.
  The grid check finds every supply pin connected, and the gap is to be closed
  with the outline change (review finding 13).
* Assertions in the gather can fire before the first reset when a simulation
  starts from random register values.
* `make views` writes the hand-off views (GDS, LEF abstract, Liberty model
  for each corner, netlist, SPEF and SDC), and `make checks-views` holds them
  to the routed layout. On r09's database the abstract check fails: the
  first cell row above the keep-out runs across it, and the Metal1 rails of
  its filler cells reach 0.22 um into the keep-out (signoff/pending,
  [doc/integration.rst](doc/integration.rst) section 8).
* The tree builder does not meet its skew bound of 0.15 ns: sign-off reads
  0.56 ns over all clk registers, and the port registers' skew of 0.431 ns
  has the least room against its 0.5 ns. The insertion delay moved 0.6 ns
  between two nearly equal placements (r07, r08), so it is checked again
  after every change.
* The kit's density rules did not run, because the block has no metal fill.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench on both kits, mutants and coverage, the flow through
global placement with its floorplan and scan checks, the equivalence proof of
the placed netlist, the early sign-off run on both kits, the scan flush, the
four-state reset check and the foreign-cell check, in about seven minutes.
`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own checks (about 100 minutes), and `make
signoff-reference` runs the sky130 reference's checks. Other targets:
`make bench`, `make synth`, `make place`, `make final`, `make views`,
`make picture`, `make own-checks`.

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
