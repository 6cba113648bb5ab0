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

**The current RTL is not signed off.** Run r08 passed every check of the
sign-off command (`SIGNOFF PASS`) and the project's own checks on the routed
layout of the RTL at commit 3207d50, and run r09 (`make signoff` from a clean
build at commit 87ec990) reproduced it. A second review of the plan then found
four faults, and the RTL was changed after freeze to fix them (review findings
18 to 21); a review of the changed plan then found ten more, of which three
changed the RTL again (findings 22 to 31). The new RTL passes the testbench, mutants and coverage, places at
51.0% on a larger outline, and passes the CI checks through placement, but
its global route after the clock tree leaves thousands of gcell edges over
capacity (limit 100; 547 on the best placement tried), so it has no routed
layout yet (run r10, `signoff/pending`).

The table gives each target of the specification against the figures
measured. The r08 column is the last signed-off layout; the other column is
the current RTL (commit f6df8d4), with the run that gave it. Timing
in r08 is sign-off's own, on extracted parasitics with 5% derates, in both
modes at the slow, typical and fast corners; timing of the current RTL is the
layout tool's estimate after the clock tree.

| Target | Limit | r08, RTL 3207d50 | Current RTL | Run |
|---|---|---|---|---|
| Setup slack, every mode and corner (clk 8.695 ns) | >= 0 | +0.263 ns (func, slow) | +0.799 ns after the tree, not routed | r12 |
| Hold slack, every mode and corner | >= 0 | +0.089 ns (fast) | +0.102 ns after the tree, not routed | r12 |
| Core clock insertion delay | <= 3.0 ns | 1.571 to 2.210 ns | 2.058 to 2.368 ns after the tree, not routed | r12 |
| Core clock skew over the flops | <= 0.40 ns | 0.558 ns | 0.248 ns after the tree, not routed | r12 |
| Static IR drop, worst rail | <= 3% (block share 1.5%) | 0.138% | not run | |
| DRC, LVS, antenna, router | clean | clean | not routed: 2,844 gcell edges over capacity | r12 |
| Keep-out clear of cells and Metal1 to Metal4 | clean | clean | clean at placement | CI |
| Utilization, cells and macros over core less keep-out | 52% | 53.33% routed | 50.98% placed | CI |
| Aspect ratio, keep-out | 1.6, 15% | 1.600, 15.01% | 1.601, 15.01% | CI |
| Line time, busiest bank case | <= 576 cycles | 530 cycles | 530 cycles | bench |
| Latency, strobe to first head word | <= 16 cycles | 13 cycles | 13 cycles | bench |
| Raster line with a delay-7 row | <= 512 cycles | 511 cycles | 511 cycles | bench |
| Head FIFO peak | <= 256 entries | 249 entries | 249 entries | bench |
| Coverage | 90% lines and branches | 99.2%, 97.2% | 99.23%, 97.46% | mutants |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7%, 100% | 100%, 100% | mutants |
| Cells | about 31,000 placed | 39,148 placed | 34,801 synthesized, 44,272 placed | r10 |
| Power, workload run | | 35.9 mW | not run | |
| sky130 reference: testbench and gate simulation | pass | 12 of 12 runs each | 12 of 12 runs each | sky130_ref |
| sky130 reference: synthesized cells, macros aside | | 21,355 | 27,355 | CI |

The design is flat, so flat timing across a hierarchy does not apply.

## Status

RTL freeze was declared at commit 3207d50. The RTL changed after it for the
four cases of the second review, each named in its commit:

* a dead nozzle's density is taken from the line that each receiving nozzle
  prints (finding 18), which quadruples the gather's staging,
* a dropped strobe takes its line number, so the print stays in step with
  the encoder (finding 19),
* a core reset alone no longer cuts the head line: the head side completes it
  with zero words (finding 20),
* the head FIFO is emptied by a flush handshake instead of an asynchronous
  reset of its pointers (finding 21).

Closed: the specification and its review table with these four cases, the
reference model, the RTL with LANES = 4, the testbench on both kits (each case
made into a directed test or assertion, seen to fail on the RTL before its
fix), the constraints of both modes, the flow through placement on an outline
for the new cell area, the hand-off views target and its checks, the
project's own checks, and the sky130 reference's checks and figures.

Open:

* The current RTL does not route at 52% utilization: the gather's staging and
  pixel selection crowd the spine's north end. Sixteen placements were tried
  (run r10); the best left 547 gcell edges over capacity and its detailed
  route stood at 1,822 violations after nine iterations (70 minutes, still
  falling), and the current RTL with the kept guides leaves 5,780. Without a routed layout, the
  sign-off checks after placement, the GDS and the views of the current RTL
  are not run (`signoff/pending`, row `route`).
* A print whose last strobes are dropped can end before the raster has taken
  its last lines; the specification asks the controller to restart the image
  pipeline with a core reset after such a print (review finding 23).
* The last hand-off views (r09) are of the old RTL on the trial outline. The
  abstract check found filler rails 0.22 um into the keep-out there; the
  floorplan now trims that row, which is not yet seen on a routed layout
  (`signoff/pending`, row `abstract`).
* The block has 44,272 placed cells against about 31,000 in the requirements:
  the staging of whole words, 1,528 clock-tree buffers in r08 and 2,170 tie
  cells on the SRAMs' BIST and mask pins are among them. LANES stays 4,
  because with two lanes a line takes about 1,040 cycles against the bound
  of 576.
* The sky130 reference has no routed netlist for gate simulation, because it
  is synthesized only (`signoff/pending`).
* The testbench's scoreboard assumes consecutive line numbers while the head
  side is in reset, so strobes dropped during a head reset are not modelled.
* Assertions in the gather can fire before the first reset when a simulation
  starts from random register values.
* In r08 the tree builder missed its own skew bound of 0.15 ns (0.56 ns over
  all clk registers; port registers 0.431 ns of 0.5 ns), and the kit's
  density rules did not run, because the block has no metal fill. The tree
  is now designed for the causes found in run r12, with a fixed trunk
  (specification section 7.5), but its skew is known only from estimated
  wires.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench on both kits, mutants and coverage, the flow through
global placement with its floorplan and scan checks, the equivalence proof of
the placed netlist, the early sign-off run on both kits, the scan flush, the
four-state reset check and the foreign-cell check, in about thirteen minutes.
`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own checks (about 100 minutes; on the
current RTL it stops at global routing, run r10), and `make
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
