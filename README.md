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

Release 2.3 is the last release: commit 441cf1c, release 2.2's RTL laid
out again at 130 MHz (7.692 ns) on the same floorplan, outline and pins by
run r37, the clean build of commit 688a3bc, whose build inputs are those of
the release: the later commits change documents, run records, tool log
lines, the pending list and the record of sign-off's figures. Sign-off
gave `SIGNOFF PASS nde` on every check, also with `--release`, and every
project script passed. Release 2.2 (commit aa8f8a8, run r35) is the
release before it; its layout routed at 51.47%, under the project's
utilization band, and release 2.3 replaces it.

![Routed layout of release 2.3, run r37](runs/r37_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip-level notes are in
[doc/integration.rst](doc/integration.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the port record is
[doc/port_record.rst](doc/port_record.rst). Release 2.3's layout and
sign-off are recorded in [runs/r37_release23.rst](runs/r37_release23.rst),
release 2.2's mends, tests, layout and sign-off in
[runs/r35_release22.rst](runs/r35_release22.rst), release 2.1's function
step in [runs/release21_function.rst](runs/release21_function.rst) and its
layout and sign-off in [runs/r34_release21.rst](runs/r34_release21.rst),
and every run in [runs/runs.rst](runs/runs.rst). The tools that run each
step are named in [tools/](tools/README.rst).

## Targets and results

The table gives each target with its limit, release 2.2's figures (run
r35) and release 2.3's signed-off figures (run r37), both at 7.692 ns.
Both columns are sign-off's own figures where sign-off judges the target
(timing on extracted parasitics in both modes at three corners), and the
project's checks on the routed layout otherwise. The function figures are
sign-off's bench in each run; mutants and coverage are sign-off's in the
same run.

| Target | Limit | Release 2.2 (r35) | Release 2.3 (r37) |
|---|---|---|---|
| Setup slack, every mode and corner | >= 0 (aim +0.05 ns) | +0.143 ns | +0.430 ns |
| Hold slack, every mode and corner | >= 0 (aim +0.05 ns) | +0.107 ns | +0.110 ns (reset removal; hold proper +0.116 ns) |
| Slew, capacitance, fanout | Liberty limits | clean | clean |
| Core clock insertion delay (project's check) | <= 3.0 ns | 1.709 to 2.031 ns at the flops, 1.317 to 1.426 ns at the SRAMs | 1.729 to 2.047 ns at the flops, 1.310 to 1.453 ns at the SRAMs |
| Core clock skew over the flops (project's check) | <= 0.40 ns | 0.322 ns | 0.318 ns |
| SRAM early clock offsets (project's check) | 0.5 ns banks, 0.4 ns error row, within 0.10 ns | 0.441 to 0.520 ns banks, 0.411 and 0.419 ns error row | 0.446 to 0.539 ns banks, 0.396 and 0.423 ns error row |
| The same at the tree stage, on the flow's wire estimate (project's check) | as above | 0.418 to 0.580 ns | 0.418 to 0.580 ns |
| Static IR drop, worst rail | <= 3% (block goal 1.5%) | 0.055% (VSS; VDD 0.051%) | 0.055% (VDD 0.657 mV; VSS 0.646 mV) |
| DRC, LVS, antenna | clean, no waiver | clean | clean |
| Keep-out clear of cells and Metal1 to Metal4 | clean | clean | clean |
| Utilization, cells and macros over core less keep-out (project's check) | 52.0% +/- 0.5 | 51.47% routed, aspect 1.601 (missed by 0.03 points) | 51.85% routed, aspect 1.601 |
| Die area | <= 5.64 mm2 | 5.471 mm2 | 5.471 mm2 |
| Outline and pins against release 2.0 | unchanged | same outline; all 181 signal pins at the pin table's points and shapes, which are release 2.0's | same outline; all 181 signal pins at the pin table's points and shapes, which are release 2.0's |
| Global route after the clock tree | <= 100 edges over capacity | 9, after the stage's repair (0 before) | 25, after the stage's repair (22 before) |
| Power, workload run | <= 40.0 mW | 33.12 mW | 33.27 mW |
| Repair and tie cells | at most 7,000 | 9,141: 8,290 repair and 851 ties (missed) | 10,033: 9,182 repair and 851 ties (missed) |
| Line time, busiest bank case | <= 576 cycles | 529 cycles | 529 cycles |
| Head FIFO high-water mark | within its depth | 280 of 320 | 280 of 320 |
| Latency, strobe to first head word, four lanes | <= 12 (16 with a flag access) | 12 (15) | 12 (15) |
| Two lanes (`make bench-two-lanes`) | 12 runs pass | 12 of 12 in CI | 12 of 12 in CI |
| Coverage, lines and branches | 90% | 99.28%, 97.71% | 99.28%, 97.71% |
| Mutants caught | 85% of 30, 70% of 20 control | 100%, 100% | 100%, 100% |
| Gate-level simulation of the routed netlist | 12 runs pass | 24 of 24 items pass (synthesized and routed, four starts each) | 24 of 24 items pass (synthesized and routed, four starts each) |
| Spare cells (project's check) | about 2%, inputs tied, flops on the tree | 560 in 35 modules, 1.88%, all free | 560 in 35 modules, 1.87%, all free |
| Equivalence of the routed netlist with the RTL (project) | proved | proved, and the bad case found its changed gate | proved, and the bad case found its changed gate |
| Scan flush, reset from an unknown state, foreign cells (project) | pass | pass (8 chains flushed, no unknown output, 0 foreign cells) | pass (8 chains flushed, no unknown output, 0 foreign cells) |

## Release 2.3

Release 2.3 is release 2.2's RTL, testbench and model, laid out again. The
setup repair after the clock tree and on the global routes now neither
downsizes cells nor removes buffers on paths that meet (`tree_setup_moves`
in `flow/nde/clock.tcl`); area is still recovered at placement. The
margins, floorplan, outline, keep-out, pin table and RTL are release
2.2's, and no cell was added for area. The gather's routed setup rose from
+0.143 to +0.570 ns, and the routed utilization to 51.85%. The interface
also gives the access bound after a register-side reset (section 2.3) and
the clock edge at which a START held for a drain acts (section 4.5).

Run r37 cloned commit 688a3bc into an empty folder and ran `make signoff
THREADS=4 SIGNOFF_FLAGS=--record`, which gave `SIGNOFF PASS nde` on 29
checks with every project script passing, in 43 minutes; `signoff run
signoff/nde.toml --release` on the same build then gave `SIGNOFF PASS nde`
on 30 checks, the record's included, in 9 minutes
(runs/r37_release23.rst, section 7). Release 2.3 is rebuilt from a clean
checkout of its commit with

    make signoff THREADS=4
    signoff run signoff/nde.toml --release

beside the same kits and tools. No ECO script or patch belongs to release
2.2 or 2.3: both layouts are new runs of the flow.

## Release 2.2

Release 2.2 changes release 2.1 as follows, with the specification's
figures otherwise as they were.

* A read acknowledged across a core reset returns the value read before
  the reset. The register side's read data is off the core reset, where
  a reset that met the acknowledge in the register side's synchronizer
  made reg_ack rise with 0x00000000 (interface 5).
* FIFO_PEAK counts no word from before a core reset. The FIFO's fill and
  the lanes' hold are cleared from the moment rst_n falls, where a reset
  of one to four cycles let FIFO_PEAK take the old fill (interface 3).
* A flag access that a register-side reset cuts short while it waits for
  the end of a line is withdrawn and has no effect, so the next flag
  access waits only for its own time-out of 2,434 cycles (interface 4.1
  and 5).
* The testbench's reset_ack, reset_peak and flag_abandon tests each fail
  on release 2.1's RTL at four and two lanes, and pass on 2.2's on both
  kits and at two lanes. The ID register still reads version 4.
* The interface and specification state fourteen figures and rules that
  were missing or wrong, among them the figures at the requirements' 115
  MHz, the two-lane line bound of 1,089 cycles and pause allowance of 11
  head_clk cycles, and the bound of 5 reg_clk cycles on an ordinary
  register access.

The layout is a new run, not an ECO: the floorplan, pin table, flow and
margins are release 2.1's, so no ECO script or patch belongs to this
release. Run r35 cloned commit 01c8b9d into an empty folder and ran `make
signoff THREADS=4 SIGNOFF_FLAGS=--record`, which gave `SIGNOFF PASS nde`
on 29 checks and ended with `failed: checks-final` on the utilization
alone, in 44 minutes; `signoff run signoff/nde.toml --release` on the
same build then gave `SIGNOFF PASS nde` on 30 checks, the record's
included, in 10 minutes (runs/r35_release22.rst, section 7). Release 2.2
is rebuilt from a clean checkout of its commit with

    make signoff THREADS=4
    signoff run signoff/nde.toml --release

beside the same kits and tools.

## Release 2.1

Release 2.1 changes release 2.0 as follows. The function step changed the
RTL, specification, testbench and model; the layout took in the flow's
mends and closed again at 130 MHz.

* After a core reset the register and raster ports open when the
  error-row clear ends, 514 core cycles after rst_n rises, as in release
  1.3. A START written during the head FIFO's flush is acknowledged and
  held until the flush ends, as a START during a drain is, and through a
  head reset that comes while it is held. STATUS bit 3 (FLUSH) shows the
  flush, and the ID register reads version 4. The rule that head_rst_n be
  held while head_clk is stopped is withdrawn (specification 3.7,
  interface 5, integration notes 4; review findings 54 to 56).
* A flag access holds a line start for at most 3 cycles in place of 4, so a
  strobe that meets one gets its first head word after 15 cycles at four
  lanes and 16 at two; the specification gives the latency for each lane
  count (3.5).
* The testbench and model were unlocked for the release: 13 new tests of
  the reset rules and of sky130 mutants 14 and 15, stimulus scaled from the
  lane count that the design reports, the latency bounds of the table, and
  the register-access bound of the clear alone. No check was weakened; the
  change is listed hunk by hunk in runs/release21_function.rst. The sky130
  configuration runs the same twelve runs.
* The two-lane design passes `make bench-two-lanes` in CI and is
  synthesized once (`make synth-two-lanes`, 23,812 cells).
* The flow: the global route gate reads the route after the stage's repair
  and incremental route; the tree-stage latency check shares the flow's
  wire estimate and runs in `make signoff`; the head and register output
  flops are moved to their pins after global placement; the mean flop
  arrival and the SRAM trim point are written once; the insertion report
  stops on a pin with no arrival; `--record` starts from an empty
  runs/signoff.csv.
* Setup repair after the tree and on the global routes aims at 0.3 ns,
  because the gather's routed wires read up to half again their estimate
  (run r29, -0.179 ns).
* The floorplan places every pin from a table of release 2.0's places
  (`flow/nde/pin_places.tcl`, `make pin-table`), because the pin placer
  reordered 113 pins inside their groups (run r32).

Run r34 cloned commit fb1c893 into an empty folder and ran `make signoff
THREADS=4 SIGNOFF_FLAGS=--record`, which gave `SIGNOFF PASS nde` on 29 checks with every
project script passing, in 108 minutes; `signoff run
signoff/nde.toml --release` on the same build then gave `SIGNOFF PASS nde` on 30
checks, the record's included, in 24 minutes
(runs/r34_release21.rst, section 7). Release 2.1 is rebuilt from a clean
checkout of its commit with

    make signoff THREADS=4
    signoff run signoff/nde.toml --release

beside the same kits and tools. The routed layout repeats exactly at a
fixed thread count (r33 and r34 gave the same routed DEF), so the thread
count is part of the recipe.

## Release 2.0

Release 2.0 is commit 507ea55 (run r27). It changes release 1.3 as follows. Its first step brought the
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
  its first line. The flush needs head_clk, so head_rst_n had to be held
  while head_clk was stopped (review finding 54, closed in release 2.1).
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
state, with `make equivalence-final-case` as its bad case (run r37: the
routed proof passed, and the bad case named its changed gate as the
suspect). Sign-off's rtl check leaves 90 of 27,297 compare points (bits of
the interpolator's remaining count) to its random cycles in run r37 (565 in
r35, the lanes' sums), which the project's routed proof covers. Shift mode, reset from an unknown state and
clock glitches are not in the proofs: they rest on the scan flush and
reset simulations and on sign-off's crossing checks.

## Status

Closed in release 2.3: a layout of release 2.2's RTL on release 2.1's
floorplan, outline and pins that passes every project check at 51.85%
utilization, with `SIGNOFF PASS nde` at 7.692 ns in both modes at every
corner, also with `--release`; the interface's access bound after a
register-side reset and the edge at which a START held for a drain acts;
the views, integration notes, port record and run record of release 2.3.
Closed in release 2.2: the read data of an access acknowledged across a
core reset, FIFO_PEAK after a short core reset, and a flag access cut by a
register-side reset (review findings 57 to 59), each mended in the RTL with
a test that fails on release 2.1's RTL; the fourteen statements of the
interface and specification; the sky130 reference synthesized from the
same RTL and passing the testbench and gate simulation of its netlist
(`make signoff-reference` at 01c8b9d).

Open:

* The target of at most 7,000 repair and tie cells is missed, as in every
  release: 9,182 repair cells and 851 ties routed in r37; scan_en and the
  core reset alone reach about 13,000 pins under IHP's fanout limit of 8
  (`signoff/pending`, `repair_cells`).
* The head and register output flops stand at their pins, but each also
  drives logic inside the block. The views give 1.151 ns of clock to
  output for head_valid and 1.496 ns for reg_ack at 20 fF (release 1.1's
  models 1.353 and 0.997 ns), far inside the budgets of 7.5 and 20 ns. A
  buffer kept beside each flop was tried in release 2.1 and broke the
  clock tree and the routed ECO for a cause not found
  (runs/r34_release21.rst, section 5).
* The sky130 configuration's mutants are caught 29 of 30 (outside CI,
  last run on release 2.1's RTL). Survivor 10, a clock inverted at one
  head FIFO entry's gate, shows at no port in a zero-delay simulation; it
  needs a structural check of the gate's clock pin or static timing of the
  reference (runs/sky130_mutants.rst). IHP's mutants, which CI runs, are
  all caught.
* Testbench weaknesses: raster_ready for line 0 is not judged between a
  held START and the start of the bench's own print model; a register
  write in the cycle in which a held START acts is checked with PRINT_LEN
  0 only (runs/release21_function.rst, section 6); the two-lane pause
  allowance of the bench's head model is 12 head_clk cycles, where the
  specification now gives 11, and only the four-lane line bound is
  checked; with the mends no test reaches a register-side reset that cuts
  a flag access after the error row has started it, or a plain access in
  its one access cycle (coverage lists nde_regs.sv lines 200, 207 and
  216).
* The two-lane bench fails one check in the run of reset_core to
  reset_peak with the core clock at 8.695 and 12.5 ns: the bench expects
  STROBE_WAITED after every print that may overrun, and reset_full's
  second print at two lanes has no waiting strobe at those clocks. It
  passes at 7.692 ns, the clock of CI.
* The two-lane design is synthesized and simulated only; its line bound
  is 1,089 cycles in place of 576 (specification 3.4; the workload's
  busiest line takes 1,039), and its mutants, coverage and gate
  simulation were not run.
* The sky130 reference has no routed netlist for gate simulation, because
  it is synthesized only (`signoff/pending`); its bench and gate
  simulation of the synthesized netlist pass (`make signoff-reference`).
* The 12 runs took 48 s of simulation in r37's `make signoff` and 39 s in
  its `--release` run, against the 40 s that the plan aims at, and 64 s on
  the sky130 reference.
* The global route's report and its congestion table can disagree: on
  layouts of the flow's mends the report listed 2 edges where the table
  counted 0 tracks over capacity, and the gate takes the report's count.
* The kit's metal density rules are not run, because the block has no
  metal fill; fill is the chip's (integration notes 5).
* Crosstalk is not analysed by sign-off.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench on both kits and on the two-lane design, mutants and
coverage, the flow through global placement with its floorplan, tie and
scan checks, the bad cases of the project's checks and gates, the
equivalence proof of the placed netlist, the early sign-off run on both
kits, the scan flush, the four-state reset check and the foreign-cell
check. `make signoff` rebuilds the block from a clean checkout to GDS, runs
the sign-off configuration and the project's own checks, among them the
tree-stage and routed latency checks and the routed netlist's proof; `make
signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv from that run (it
holds release 2.3's run r37), and `make signoff-reference` runs the sky130
reference's checks. Other targets: `make bench`, `make synth`, `make
synth-two-lanes`, `make place`, `make cts`, `make grt`, `make final`, `make
path-groups`, `make kinds`, `make account`, `make views`, `make spares`,
`make picture`, `make congestion-picture`, `make insertion`, `make
pin-table`, `make own-checks`, `make equivalence-final`, `make
bench-two-lanes`.

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
OpenROAD, Verilator, KLayout, Python 3 with NumPy, `patch` and `jq`, and
the IHP SG13G2 and sky130 kits under `$PDK_ROOT`. Build outputs go to
`build/`.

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
