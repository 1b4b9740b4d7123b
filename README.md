# Lory-AOA

Lory-AOA is the angle-of-arrival block of a UWB anchor chip. One receive chain is switched across
six antennas, one per STS segment. For every segment the block correlates the derotated samples
against the STS signs over a window of 24 channel taps, normalizes the window into that antenna's
SRAM, and after the frame's eight segments finds the first path, removes the carrier drift seen on
the reference antenna and searches 256 steering vectors for the strongest beam. The result is a
64-bit angle record. The block is flat RTL in SystemVerilog, implemented on IHP SG13G2 at 133 MHz
in an L-shaped outline with eight SRAMs.

![Routed layout of release 1.3](runs/lory_aoa_eco.png)

The last release is 1.3, commit c52ecc2. It is release 1.2's layout with `STATUS.floor_rejected`
(bit 6, W1C) added in the metal layers alone. Mainline's head holds release 1.3's function in its
RTL, model, cases and bench, but no released layout of its own, and its sign-off configuration
compares no committed hand-off views until the next release. The releases are described in
[Lory-AOA releases](doc/releases.rst).

## Targets and results

The figures are release 1.3's, from its release run, `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit c52ecc2 (run record [Release 1.3](runs/release_4.rst)). It gave SIGNOFF
PASS for 1.2 and for the ECO, met every target of our own, and rebuilt the final DEF of the ECO's
whole run at commit c4a54af. Setup is taken at the slow corner (1.08 V, 125 C) and hold at
the fast corner, with sign-off's extracted parasitics and 5% OCV, in both modes.

| Target | Required | Measured |
|---|---|---|
| Core clock, `func` and `shift` | 7.518 ns (133 MHz), 25 MHz in shift | setup slack +0.485 ns (`func`), +2.749 ns (`shift`); hold +0.062 ns |
| Tap accumulate paths, no exception | not negative at both corners | setup +1.005 ns slow, +4.739 ns fast; hold +0.583 ns slow, +0.222 ns fast |
| Angle latency after the last segment | 1,200 cycles | 906 cycles on the workload |
| Unload within the segment gap | 136 cycles | 69 cycles |
| Size | about 32,000 cells (+/- 10%) | 33,657 logic cells (+5.2%) at `WINDOW_TAPS` = 24; 200 spare cells free |
| Outline | L, box 1.4:1, north-east quarter notched | 1902.72 x 1360.80 um (1.398:1), frozen since 1.0, nothing of ours in the notch |
| Utilization over the L | 54% at the start, at most 61.7% routed | 57.4% routed, 57.2% without the free spares |
| Clock tree (`clk`, slow corner) | budgets of the specification | latency 1.529 ns (2.25), skew 0.213 ns (0.301), port registers 0.037 ns off the mean (0.150), SRAMs +0.140 to +0.189 ns (0.226) |
| Clock gate enables | timed at both corners | setup +1.294 ns (slow), hold +0.333 ns (fast) |
| Static IR drop | 3% per rail | 0.043% (0.52 mV), the chip's TopMetal2 straps assumed 150 um apart |
| Routing, DRC, LVS, antennas | clean, Metal1 to Metal5 for signals | 0 DRC markers, LVS clean, 0 router markers, 0 antenna violations |
| Power on the workload, typical corner | 27.0 mW, under the 30 mW budget | 20.58 mW |

The cell count is that of the patched RTL's synthesis, and the layout keeps 1.2's cells. The kit's
extra DRC rules, which the release bars leave out, passed in the whole run of commit c4a54af.

## Closed and open

`signoff` is the sign-off command installed on the machine, and the project needs it. Only its
SIGNOFF PASS counts as signed off. Releases 1.0 to 1.3 are signed off, each by a release run from
a clean checkout with nothing pending. Mainline's head is not.

Closed:

- The specification, model, RTL, testbench (twelve runs), constraints, layout flow, hand-off views,
  and our own checks, each seen to fail on a planted fault.
- Release 1.3's function in mainline. The bench passes 16 of 16 at 7.518 and 6.667 ns and
  checks STATUS bit 6 on every read, in the exact cycle of each compare that sets it; lines 100%,
  branches 99.44%, mutants 30 of 30 and 18 of 20 in control logic (commit 1852f9d, run record
  [Bench at the 150 MHz clock](runs/bench_2.rst)).
- The 150 MHz grade's configuration (`signoff/lory_aoa_150.toml`), one constraint set for both
  grades (`CLK_PERIOD_NS`, 7.518 ns without it), the grade's plan (specification, section *The
  150 MHz grade*) with its review fixed, and its trial ([Trial of the 150 MHz
  grade](runs/grade150_1.rst)).

Open:

- Mainline's own layout at 133 MHz fails sign-off's clock slew limit on 8 pins (193 ps against
  150 ps at the typical corner, SIGNOFF FAIL with 30 checks passed), because the tree stage hangs
  four SRAMs on leaves up to 964 um away ([Whole run of mainline at 133 MHz](runs/mainline_1.rst)).
  The grade's planned SRAM clock fix covers it.
- At 6.667 ns the trial's SRAM read (-0.206 ns) and search (-0.028 ns) fail after the clock tree,
  each with a planned fix. None reaches the SRAM macros' own access time.
- The clock gate checks do not compare an SRAM's read register between a read that a core reset
  cuts and the next read ([Clock gate checks with release 1.3's function](runs/gates_1.rst)).
- The lock check fails at the release commits, which lack the 150 MHz limits.
- The other weaknesses are listed in [Lory-AOA releases](doc/releases.rst).

Next: the 150 MHz grade's RTL changes for speed, made under the bench at the grade's clock
(`make bench-150`), then its layout at `CLK_PERIOD_NS=6.667`.

## Building

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD
and OpenSTA, KLayout, Yosys, SymbiYosys, Verilator, Python 3, the sign-off command `signoff`, and
the team's synthesis, place-and-route, simulation and equivalence tools. [Tools](tools/README.rst)
names them with their versions and the steps that each one runs.

| Command | What it does |
|---|---|
| `make ci` (`.ci/run`) | model and case checks, both benches, mutants, coverage, reset and clock gate checks, mutant proofs, synthesis, placement and its checks, early sign-off |
| `make bench`, `make bench-150` | lock, design and bench under `signoff/lory_aoa.toml` (133 MHz) and `signoff/lory_aoa_150.toml` |
| `make grade-design-check` | `design_150.json` against `design.json`, which may differ in `clk`'s period alone |
| `make cases`, `make cases-check` | write `tests/cases/` from the model, or check that they are its output |
| `make synth`, `flow-place`, `flow-cts`, `flow-route`, `flow-final` | synthesis into `build/synth/`, layout stages into `build/flow/` |
| `make flow-place flow-cts grade-paths GRADE=150` | the grade's trial at 6.667 ns in `build/grade_150/` (`GRADE=133` for 7.518 ns), with its path tables |
| `make gate-checks`, `make mutant-proofs` | clock gate checks on every bench run, and the proofs of the two equivalent mutants |
| `make handoff` | GDS, netlist, abstract, Liberty, SPEF and SDC into `build/handoff/` |
| `make signoff` | the layout to GDS, the hand-off views, our own checks, the whole sign-off run (`SIGNOFF_FLAGS=--release` for the release bars) and the targets that sign-off does not measure (`make targets`) |

A release is rebuilt from its commit: `git checkout c52ecc2` (or 17784b9, ddb07ac, 7c458af), an
empty `build/` and `make signoff`, which at c52ecc2 builds 1.2 and then its ECO. The lock check
fails at those commits, because they lack the 150 MHz grade's limits (*Lory-AOA releases*, section
*Rebuilding a release*). `build/` may be a link to a cache folder, and a stage reruns only when its
inputs' content changes.

## Folders

| Folder | Contents |
|---|---|
| `rtl/` | one module per file, top `lory_aoa` |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and its case generator |
| `tests/` | the generated cases, scan and reset check benches, review scripts, mutant proofs, planted faults |
| `constraints/` | SDC of the functional, scan-shift and layout modes |
| `flow/`, `scripts/` | floorplan, grid, pins, scan, clock tree, routing, report and hand-off scripts, own checks |
| `eco/` | the stages and make rules of a change on a released layout (none is open) |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of both grades, their limits and the grid feed points |
| `handoff/` | the released abstracts and Liberty models |
| `doc/` | specification, interface, integration notes, review table and releases |
| `runs/` | run table, run records and layout pictures |
