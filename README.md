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

![Placed layout, run r01](runs/r01_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the chip-level notes are in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The design is **not signed off**. The table gives each target of the
specification against the figure measured so far, with the commit and run that
gave it.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.695 ns, WNS >= 0 | +0.631 ns at placement, ideal clocks | 4665f3c, r01 |
| Line time, busiest bank case | <= 576 cycles | 530 cycles (`bench_max_line_cycles`) | b93800f, bench |
| Latency, strobe to first head word | <= 16 cycles | 13 cycles (`bench_max_latency_cycles`) | b93800f, bench |
| Raster line with a delay-7 row | <= 512 cycles | 511 cycles | b93800f, bench |
| Head FIFO peak | <= 256 entries | 249 entries | b93800f, bench |
| Utilization | 52% | 52.10% | 4665f3c, r01 |
| Placed cells | about 31,000 | 35,658 (2,170 tie cells) | 4665f3c, r01 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | b93800f, mutants |
| Coverage | 90% lines and branches | 99.2% lines, 97.2% branches | c4ca947, coverage |
| Setup and hold, every mode and corner | >= 0 | not run (no clock tree yet) | |
| Clock insertion delay | <= 3.0 ns | not run | |
| Static IR drop | <= 3% per rail | not run | |
| DRC, LVS, antenna | clean | not run (no routed layout yet) | |
| Keep-out clear of cells and Metal1-4 | clean | clean at placement | 4665f3c, r01 |
| sky130 reference testbench | passes | 12 of 12 runs pass | b93800f, bench |

## Status

Closed: the specification and its review table, the reference model, the whole
RTL at full size with LANES = 4, the self-checking testbench (twelve runs) on
both kits, the constraints of both modes, and the flow through global placement
on the designed floorplan with scan chains, its checks, the equivalence proof of
the placed netlist and the early sign-off run.

Open: the clock tree, routing, GDS and the full sign-off run; the congestion at
placement in the spine and by the keep-out's corner (run r01); one mutant
survivor (an index bit of a read-data select that the simulator wraps, so no
test can observe it); RTL freeze. Assertions in the gather can fire before the
first reset when a simulation starts from random register values.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench on both kits, mutants and coverage, the flow through
global placement with its floorplan and scan checks, the equivalence proof, the
early sign-off run, the scan flush, the four-state reset check and the
foreign-cell check. Other targets: `make bench`, `make synth`, `make place`,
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
| tb/ | Testbench, cell models for simulation, pending list |
| constraints/ | Constraints for the functional and shift modes |
| flow/ | Layout scripts by stage and block |
| checks/ | The project's own checks on the layout and netlists |
| signoff/ | Sign-off configuration and locked limits |
| designs/ | Design descriptions for sign-off |
| doc/ | Specification, interface, review table, integration notes, port record |
| runs/ | Run table and records |
| tools/ | Tool bindings, synthesis script and tool notes |
