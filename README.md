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

STATUS_PARAGRAPH

The table gives each target of the specification against the figures
measured on the frozen RTL (commit 1cc42df), with the run that gave them.
Timing is sign-off's own, on extracted parasitics with 5% derates, in both
modes at the slow, typical and fast corners. The figures come from the clean
build of run r15 (`make signoff` at commit FIGCOMMIT).

| Target | Limit | Measured | Run |
|---|---|---|---|
TABLE_ROWS

The design is flat, so flat timing across a hierarchy does not apply.

## Status

The RTL is frozen at commit 1cc42df. Since the last signed-off RTL (commit
3207d50, runs r08 and r09) it changed for the second review's cases
(findings 18 to 31) and then for routability: the gather forms each nozzle's
compensated value at the read return and stages one entry a nozzle, with the
dead flags from a ring that the error-row read fills 32 positions ahead
(specification 3.3, run r11). That change was reviewed like the plan
(findings 32 to 36), and the two routed layouts after it fixed two timing
paths of the compensation units (run r13).

Closed: the specification, its review table and the reference model; the RTL
with LANES = 4; the testbench on both kits, with each review case a directed
test or assertion seen to fail first (strobes dropped during a head reset
are now modelled); mutants and coverage; the constraints of both modes; the
flow to GDS on an outline sized for 52%, with a clock tree designed for its
causes (run r12) and an ECO round for hold, slew, capacitance and setup on
the extracted wires; the project's own checks, the hand-off views and their
checks.

Open:

OPEN_ITEMS

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench on both kits, mutants and coverage, the flow through
global placement with its floorplan and scan checks, the equivalence proof of
the placed netlist, the early sign-off run on both kits, the scan flush, the
four-state reset check and the foreign-cell check, in about thirteen minutes.
`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own checks (about SIGNOFF_MINUTES minutes),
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
