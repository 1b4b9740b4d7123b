# Lory-AOA

Lory-AOA is the angle-of-arrival block of a UWB anchor chip. One receive chain is switched across
six antennas, one per STS segment. For every segment the block correlates the derotated samples
against the STS signs over a window of 24 channel taps, normalizes the window into that antenna's
SRAM, and after the frame's eight segments finds the first path, removes the carrier drift seen on
the reference antenna and searches 256 steering vectors for the strongest beam. The result is a
64-bit angle record. The block is flat RTL in SystemVerilog, implemented on IHP SG13G2 at 133 MHz
in an L-shaped outline with eight SRAMs.

![Routed layout](runs/lory_aoa.png)

## Release 1.0

Release 1.0 is commit 17784b9. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it,
with an empty `build/`, gave **SIGNOFF PASS** with nothing pending, and every check of our own
passed (run record `runs/release_1.rst`). Its figures lie within 2% of those recorded in
`runs/signoff.csv` by the whole run of commit e5adc5e; the sign-off command does not write the
record in a release run.

## Release 1.1

Release 1.1 adds `DETECT.floor`, an absolute floor under the first-path threshold, as a functional
ECO of release 1.0's routed layout (specification, *Release 1.1*). The frozen design's RTL, bench,
model and scripts are unchanged; the ECO's changes are patches in `eco/`, and its stage runs on
1.0's routed database. Release 1.1 is commit ddb07ac. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it,
with an empty `build/`, built and signed off 1.0 and then the ECO, and gave **SIGNOFF PASS** for
both configurations (`signoff/lory_aoa.toml`, `signoff/lory_aoa_eco.toml`) with nothing pending,
all nine planted faults caught and all targets met on both layouts (run record
`runs/release_2.rst`). The ECO keeps 1.0's ports, pins, pin order, outline and placement; its whole
run with the kit's extra DRC rules is commit 0bbf367 (run record `runs/eco_1.rst`), whose figures
`runs/signoff.csv` records. Since 1.0 carries no spare cells, the ECO adds cells in the base layers
and is not metal-only, so the chip takes the whole GDS of 1.1.

Releases 1.0 and 1.1 are rebuilt from their release commits: `git checkout 17784b9` (or `ddb07ac`)
and `make signoff` with an empty `build/`; at `ddb07ac` that builds 1.0 and then the ECO. There the
sign-off lock check now fails, because the locked testbench is release 1.1's bench as mainline
holds it; every other check stands as released.

| Figure | 1.0 (release run, 17784b9) | 1.1 (release run, ddb07ac) |
|---|---|---|
| Setup, hold slack | +0.712 ns, +0.058 ns | +0.713 ns, +0.058 ns |
| Tap paths, setup slow/fast, hold slow/fast | +1.125, +4.787, +0.609, +0.206 ns | +1.124, +4.787, +0.609, +0.206 ns |
| Cells added, removed, resized, moved; nets rerouted | n/a | 177, 55, 0, 0; 524 (goals 260, 100, 0, 0; 700) |
| `clk` latency and skew, slow | 1.520 ns, 0.244 ns | 1.521 ns, 0.246 ns |
| DRC, LVS, router markers, antenna | 0, clean, 0, 0 | 0, clean, 0, 0 |
| Static IR drop, power | 0.56 mV, 29.5 mW | 0.56 mV, 29.7 mW |

## Release 1.2, in progress

Release 1.2 is to be a new base layout with 1.1's function, less power and spare cells
(specification, *Release 1.2* and *Power recovery of release 1.2*). Closed so far: mainline holds
1.1's function (the floor patches folded into the tree, the bench equal to 1.1's locked bench,
every bench run passing), and the specification counts the saving of each clock gating change
(5.5 mW in the count) and derives the 27.0 mW target and the spare cells. Open: the clock gates in
the RTL, the spare cells in the flow, the layout, its sign-off and release. Until then no
mainline layout is signed off; the figures below are those of release 1.0.

## Targets and results

Figures from the release run of commit 17784b9, which rebuilt the layout of commit e5adc5e exactly
(run records `runs/release_1.rst` and `runs/signoff_3.rst`), and from `make targets` in the same
run: setup at the slow corner (1.08 V, 125 C), hold at the fast corner, with sign-off's extracted
parasitics and 5% OCV, in both modes.

| Target | Required | Measured |
|---|---|---|
| Core clock, `func` and `shift` | 7.518 ns (133 MHz), 25 MHz in shift | setup slack +0.712 ns, hold +0.058 ns |
| Tap accumulate paths, no exception | not negative at both corners, both modes | setup +1.125 ns slow, +4.787 ns fast; hold +0.609 ns slow, +0.206 ns fast (sign-off's parasitics) |
| Angle latency after the last segment | 1,200 cycles | 906 cycles (workload), 1,024 worst of all runs |
| Unload within the segment gap | 136 cycles | 69 cycles (bound measured over AHB) |
| Size | about 32,000 cells (held to +/- 10%) | 33,387 logic cells (+4.3%) at `WINDOW_TAPS` = 24, the accepted length nearest 32,000 |
| Outline | L, box 1.4:1, north-east quarter notched | 1902.72 x 1360.80 um (1.398:1, 2,589,221 um2 against the locked 2,590,000), nothing of ours in the notch |
| Utilization over the L | 54% at the start | 54.2% at the floorplan, 56.8% routed (bound 61.7%) |
| Clock tree (`clk`, slow corner) | budgets derived in the specification | latency 1.520 ns (2.25), skew 0.244 ns (0.301), port registers 0.023 ns off the mean (0.150), SRAMs +0.058 to +0.175 ns (0.226) |
| Static IR drop | 3% per rail | 0.047% (0.56 mV), fed where the chip's TopMetal2 straps cross ours at an assumed 150 um pitch |
| Routing, DRC, LVS, antennas | clean, Metal1 to Metal5 for signals | 0 DRC markers (main rules in the release run, the kit's extra rules in the run of e5adc5e on the same layout), LVS clean, 0 router markers, 0 antenna violations |
| Power on the workload | estimate 27.4 mW, budget 30 mW | 29.5 mW at the typical corner |

## Status

RTL freeze is declared at commit 9eef4b4 (specification, section *RTL freeze*); later RTL changes
need a reason from a report, a review or a failing test. No RTL has changed since.

Closed: the specification (`doc/`), the bit-exact model and its cases, the RTL of every unit, the
self-checking testbench (twelve runs), constraints for the functional and scan-shift modes,
synthesis with the window length chosen, the layout flow to GDS with stages rerun by content, the
hand-off views (plain SDC per mode and corner checked against our constraints, committed abstract
and Liberty models in `handoff/` that sign-off compares with each build), the project's own checks
(scan shift through all nine chains, four-state reset check, placed-design check, clock gate
checks, mutant proofs, `make targets` for the targets that sign-off does not measure), faults
planted by sign-off in each of them, the review of the two departures from the plan (no fault,
review table D1 to D6), and CI through placement. `signoff/pending` is gone: nothing is open.

The whole run of commit e5adc5e passed every sign-off check but `rebuilt`, because the committed
views were those of the layout before the notch fix; commit 6da21f3 replaced them, and the release
run of commit 17784b9 passed every check.

Release 1.1 closed: the change reviewed before its RTL patch (review table, E1 to E5), the
specification, model, cases, bench and RTL patches in `eco/`, the ECO stage on 1.0's routed
database (`scripts/eco_cones.py`, `eco/eco.tcl`), its sign-off configuration with a `[frozen]`
table and its targets as goals, its own checks, two planted faults, the hand-off views of 1.1
with the abstract and Liberty models committed in `handoff/`, and CI running the ECO's bench.

Weaknesses that stay listed:

- The frame control's `post_busy_seen` mutant survives the bench; it is equivalent only under
  assumptions that are not proved (specification, *Coverage and mutants*). The finder's
  `threshold_busy` mutant is proved equivalent.
- `scan_en` is held by case analysis in both signed-off modes, so its paths are not timed
  (review table, D3).
- The bench has no run at the overrun bound or with one-beat segments; the review's runs covered
  both by hand (review table, D1).
- The SPEF of the hand-off views is the nominal extraction at both corners, since the kit ships
  one set of rules.
- The ECO's edit step finds changed registers by random simulation; sign-off's equivalence checks
  of the ECO's netlist are the proof. Four new cells moved up to 88 um from their targets in the
  crowded register file, with no timing miss. Frozen placement lists the 55 removed gates by name,
  so a change of the RTL patch needs that list written again.
- In the floor cases, bits 1 to 25 of the floor compare's low OR are decided only together with
  bit 0, and the frame and finder copies of the floor cannot be told apart at the ports.
- Metal density is not checked by sign-off, and the block has fill cells but no metal or Activ
  fill, which is left to the chip's top-level fill. The kit's density deck on the release GDS
  reports the minimum-density rules of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, globally
  and in 800 um windows, and no maximum-density rule (`runs/release_1.rst`); on the GDS of 1.1 it
  reports the same rules with the same counts (`runs/release_2.rst`).

## Building

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD
and OpenSTA, KLayout, Yosys, SymbiYosys, Verilator, Python 3, the sign-off command `signoff`, and
the team's synthesis, place-and-route, simulation and equivalence tools, which `tools/README.rst` names with their
versions and the steps each one runs.

| Command | What it does |
|---|---|
| `make ci` (`.ci/run`) | model self-test, case check, lock, design and bench, mutants, coverage, four-state reset check, clock gate checks, mutant proofs, synthesis, placement, placed-design check, equivalence of the placed netlist, scan shift on the placed netlist, early sign-off |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` | synthesis into `build/synth/` |
| `make flow-place`, `flow-cts`, `flow-route`, `flow-final` | layout stages into `build/flow/` |
| `make handoff` | GDS, netlist, abstract LEF, Liberty per corner, SPEF, and plain SDC per mode and corner with their check, into `build/handoff/` |
| `make signoff` | the layout to GDS, the hand-off views, the own checks, the whole sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) and the targets |
| `make targets` | the targets that sign-off does not measure, on the built design and the sign-off run's parasitics |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files, and a
stage reruns only when the content of its inputs changes (run record `runs/rebuilds.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | one module per file; top `lory_aoa` |
| `tb/` | the self-checking testbench (release 1.1's, locked) |
| `model/`, `tests/cases/` | the reference model, its case generator and the generated cases |
| `tests/scan/`, `tests/xcheck/` | benches of the scan-shift and four-state reset checks |
| `tests/review/`, `tests/mutants/`, `tests/faults/` | clock gate checker and review scripts, mutant proofs, planted faults |
| `constraints/` | SDC for the functional, scan-shift and layout modes |
| `flow/`, `scripts/` | floorplan, grid, pins, scan, clock tree, routing, report and hand-off scripts; own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and grid feed points |
| `handoff/` | the released abstract and Liberty models of 1.0 and 1.1, written by `make handoff` |
| `eco/` | the ECO stage and its make rules for a change on the routed base; release 1.1's patches are at its release commit |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records and layout pictures |
