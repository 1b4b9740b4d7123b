# Lory-AOA

Lory-AOA is the angle-of-arrival block of a UWB anchor chip. One receive chain is switched across
six antennas, one per STS segment. For every segment the block correlates the derotated samples
against the STS signs over a window of 24 channel taps, normalizes the window into that antenna's
SRAM, and after the frame's eight segments finds the first path, removes the carrier drift seen on
the reference antenna and searches 256 steering vectors for the strongest beam. The result is a
64-bit angle record. The block is flat RTL in SystemVerilog, implemented on IHP SG13G2 with eight
SRAMs in an L-shaped outline, and it has two layouts of the one design: mainline's, with the
north-east quarter notched, and the derivative, with the north-west quarter notched for the
anchor's derivative chip. Both are built at 150 MHz and signed off at 150 MHz and at 133 MHz.

<img src="runs/lory_aoa_nw.png" alt="Routed derivative layout, north-west notch" width="420">

The picture is the derivative's routed layout ([runs/lory_aoa_nw.png](runs/lory_aoa_nw.png));
mainline's is [runs/lory_aoa.png](runs/lory_aoa.png).

The last release is 1.6, commit 05e761a. It keeps release 1.5's design and mainline's layout
(release 1.4's, commit e8910ad), and adds the derivative layout. Each layout is signed off under
two configurations: `signoff/lory_aoa_150.toml` and `signoff/lory_aoa.toml` for mainline,
`signoff/lory_aoa_nw_150.toml` and `signoff/lory_aoa_nw.toml` for the derivative (150 and
133 MHz). The releases are described in [Lory-AOA releases](doc/releases.rst).

## Targets and results

The figures are release 1.6's, from its release run, `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit 05e761a with an empty `build/` ([Release 1.6](runs/release_7.rst)). It
rebuilt both layouts, gave SIGNOFF PASS under all four configurations with nothing pending, and
met every target of our own for both layouts at both clocks. Mainline's final DEF equals release
1.5's, so its figures are those of release 1.5's run ([Release 1.5](runs/release_6.rst)); the
derivative's are those of its own runs ([Derivative layout](runs/nw_layout_1.rst)), whose final DEF
the release run rebuilt unchanged. Setup is taken at the slow corner (1.08 V, 125 C) and hold at
the fast corner, with sign-off's extracted parasitics and 5% OCV.

Equivalence of the released netlists with the RTL: sign-off's `rtl` check passes with 218 of its
16,831 compare points on random cycles in mainline and 213 in the derivative (no difference), and
its `equiv` check proves each routed netlist equal to the synthesized one; our own check proves
mainline's placed netlist (`make placed-equiv`, in CI) and both layouts' routed netlists (`make
final-equiv`, `make LAYOUT=nw final-equiv`) equal to the RTL at all 1,564 compare points
([Release 1.5](runs/release_6.rst), [Equivalence of release 1.4's netlists](runs/equiv_1.rst),
[Release 1.6](runs/release_7.rst)).

| Target | Required | Mainline, 150 MHz | Derivative, 150 MHz | Mainline, 133 MHz | Derivative, 133 MHz |
|---|---|---|---|---|---|
| Core clock, `func` | 6.667 ns, 7.518 ns | setup +0.213 ns, hold +0.047 ns | setup +0.522 ns, hold +0.032 ns | setup +1.064 ns, hold +0.047 ns | setup +1.373 ns, hold +0.032 ns |
| Scan shift, `shift` | 25 MHz | setup +2.021 ns, hold +0.047 ns; `scan_en` timed at 5,163 endpoints | setup +1.812 ns, hold +0.032 ns; 5,163 endpoints | setup +2.872 ns | setup +2.663 ns |
| Tap accumulate paths, no exception | not negative at both corners | setup +0.607 / +4.098 ns, hold +0.621 / +0.222 ns | setup +0.885 / +4.180 ns, hold +0.611 / +0.214 ns | setup +1.458 / +4.949 ns | setup +1.736 / +5.031 ns |
| SRAM reads into their registers, slow corner | not negative | +0.561 ns (`u_cir5`) | +0.527 ns (`u_steer0`) | 0.851 ns more | 0.851 ns more |
| Angle latency after the last segment | 1,200 cycles | 906 cycles on the workload | 906 cycles | 906 cycles | 906 cycles |
| Unload within the segment gap | 136 cycles | 71 cycles | 71 cycles | 69 cycles | 69 cycles |
| Size | about 32,000 cells (+/- 10%) | 33,922 logic cells (+6.0%) at `WINDOW_TAPS` = 24; 240 spare cells; 691,410 um2 of standard cells routed | the same netlist; 690,798 um2 routed | same | same |
| Outline | L, box 1.4:1, a quarter notched | 1902.72 x 1360.80 um (1.398:1), north-east notch, frozen since 1.0 | the same box, north-west notch | same | same |
| Die area | at most 2,590,000 um2 | 2,589,221 um2 | 2,589,221 um2 | same | same |
| Utilization over the L | 54% at the start, at most 61.7% routed | 54.7% at the floorplan, 58.19% routed | 54.7%, 58.16% | same | same |
| Clock tree (`clk`, slow corner) | budgets of the specification | latency 1.570 ns, skew 0.187 ns (0.267), port registers 0.038 ns off the mean (0.133), SRAMs -0.478 to -0.370 ns from their read registers (-1.0 to 0.0) | latency 1.763 ns, skew 0.209 ns, port registers 0.048 ns, SRAMs -0.467 to -0.376 ns | skew within 0.301 ns, the rest as at 150 MHz | as at 150 MHz |
| Clock slew at the register pins, typical | 150 ps | 63.9 ps | 68.0 ps | same | same |
| Clock gate enables | timed at both corners | setup +1.472 ns (slow), hold +0.300 ns (fast) | setup +1.700 ns, hold +0.318 ns | setup 0.851 ns more | setup 0.851 ns more |
| Static IR drop | 3% per rail | 0.067% (0.81 mV), the chip's TopMetal2 straps assumed 150 um apart | 0.046% (0.555 mV) | 0.060% (0.72 mV) | 0.041% (0.493 mV) |
| Routing, DRC, LVS, antennas | clean, Metal1 to Metal5 for signals | 0 DRC markers (the kit's extra rules too, on release 1.4's build), LVS clean, 0 router markers, 0 antenna violations | the same, the kit's extra rules in its whole runs | same | same |
| Power on the workload, typical corner | 27.0 mW, under the 30 mW budget | 23.00 mW | 23.06 mW | 20.61 mW | 20.66 mW |

## Closed and open

`signoff` is the sign-off command installed on the machine, and the project needs it. Only its
SIGNOFF PASS counts as signed off. Releases 1.0 to 1.6 are signed off, each by a release run from
a clean checkout with nothing pending, and release 1.6 under all four configurations.

Closed:

- The specification, model, RTL, testbench (twelve runs), constraints, layout flow,
  hand-off views, and our own checks, each seen to fail on a planted fault.
- The 150 MHz grade: its plan, review and trial; the SRAM clocks, each macro clocked ahead of its
  read registers ([Fixes of the 150 MHz grade](runs/grade150_2.rst)); the RTL changes for speed at
  no cycle; and its base layout, release 1.4, signed off at both clocks.
- Mainline's clock slew failure at 133 MHz (193 ps against 150 ps): 63.9 ps on release 1.4.
- Release 1.5: `scan_en` timed in shift mode against the tester's budget on both clocks ([Shift
  mode with scan_en timed](runs/scan_en_1.rst)); the bench's cases at the overrun bound and with
  one-beat segments; the bench's twelve runs in 28.8 s and 30.8 s of wall time, within 32 s
  ([Release 1.5](runs/release_6.rst)); the clock gate checks' gap after a cut read ([Clock gate
  checks: read data taken after a cut read](runs/gates_2.rst)); and the equivalence of each
  netlist stated exactly, with the routed netlist proved equal to the RTL with nothing open
  ([Equivalence of release 1.4's netlists](runs/equiv_1.rst)).

- Release 1.6, the derivative layout: its floorplan in the specification (section *Derivative
  layout with the north-west notch*), derived from the data flow, and a review of it by concrete
  cases whose four findings are closed ([review table](doc/design_review.rst), *Review of the
  derivative floorplan*); its trial against mainline at placement, tree and global route ([Trial
  of the derivative layout](runs/nw_trial_1.rst)); its floorplan, scan and outline checks, each seen
  to fail on a planted fault (a pin on the wrong edge among them); SIGNOFF PASS at 150 and 133 MHz
  with nothing pending and every target met at both clocks ([Derivative layout](runs/nw_layout_1.rst),
  [Release 1.6](runs/release_7.rst)); its hand-off views and integration notes
  ([Integration notes](doc/integration.rst), section *Derivative layout*); and CI on its placement.

Open:

- The setup margin at 150 MHz is +0.213 ns, in the search's products, after the search's operand
  registers were taken out for the start utilization ([New base of release
  1.4](runs/base_2.rst)).
- The frame control's `post_busy_seen` mutant survives the bench. Its proof at frame control's
  ports now rests on proved assumptions, but the step to the block's ports is argued. The mutant
  differs only after a ninth start marker, where its extra abort clears the idle search's peak,
  which no output shows (specification, section *Coverage and mutants*).
- Sign-off's RTL check rests 218 of 16,831 compare points on random cycles (CORDIC, finder,
  search). Our own proof of the routed netlist, `make final-equiv`, runs outside CI.
- The lock check fails at the release commits before 1.6, which lack the derivative's limits
  (and before 1.4 the 150 MHz ones).
- The other weaknesses, among them density left to the chip and the thin margin of the bench's
  longest angle latency (1,148 of 1,200 cycles in gap_taken), are listed in [Lory-AOA
  releases](doc/releases.rst).

## Building

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD
and OpenSTA, KLayout, Yosys, SymbiYosys, Verilator, Python 3, the sign-off command `signoff`, and
the team's synthesis, place-and-route, simulation and equivalence tools. [Tools](tools/README.rst)
names them with their versions and the steps that each one runs.

| Command | What it does |
|---|---|
| `make ci` (`.ci/run`) | model and case checks, both benches, mutants, coverage, reset and clock gate checks, mutant proofs, synthesis, placement and its checks, early sign-off, for mainline's layout and the derivative's, and the cost-down chip's benches, synthesis, reset check, placement and its checks |
| `make bench`, `make bench-150` | lock, design and bench under `signoff/lory_aoa.toml` (133 MHz) and `signoff/lory_aoa_150.toml` |
| `make grade-design-check` | `design_150.json` against `design.json`, and `design_cir512_150.json` against `design_cir512.json`, each pair differing in `clk`'s period alone |
| `make cases`, `make cases-check` | write `tests/cases/` from the model, or check that they are its output |
| `make synth`, `flow-place`, `flow-cts`, `flow-route`, `flow-final` | synthesis into `build/synth/`, layout stages into `build/flow/`, at 6.667 ns |
| `make flow-place flow-cts grade-paths GRADE=150` | the grade's trial at 6.667 ns in `build/grade_150/` (`GRADE=133` for 7.518 ns), with its path tables |
| `make grade-paths-routed` | the worst path of every unit at 6.667 ns on the routed layout, with sign-off's parasitics |
| `make sram-window-check` | the SRAM read window of the targets, on offsets inside and outside it |
| `make gate-checks`, `make mutant-proofs` | clock gate checks on every bench run, and the mutant proofs with the proofs of their assumptions |
| `make scan-enable-paths` | every endpoint of `scan_en` in shift mode, with its worst setup and hold at both grades on sign-off's parasitics |
| `make placed-equiv`, `make final-equiv`, `make equiv-faults` | the placed (in CI) and routed netlists proved equal to the RTL, and four planted cells that such a proof must not pass |
| `make handoff` | GDS, netlist, abstract, Liberty, SPEF and SDC into `build/handoff/` |
| `make LAYOUT=nw handoff` | the derivative layout's views, named `lory_aoa_nw*`, with Liberty for both grades, into `build/nw/handoff/` |
| `make LAYOUT=nw flow-place` ... `flow-final`, `floorplan-check`, `early`, `targets` | the same steps for the derivative layout, in `build/nw/`, from the same synthesized netlist |
| `make LAYOUT=cir512 synth`, `xcheck`, `equiv` | the cost-down chip, whose three 512-word CIR SRAMs hold two antennas each (RTL define `LORY_CIR512`): synthesis into `build/cir512/synth/`, its reset check and its netlist proved equal to its RTL |
| `make LAYOUT=cir512 bench`, `bench-150` | the cost-down chip's bench at both clocks, with `LORY_CIR512` defined for the testbench too: the finder's reads refused by an unload of either antenna of an SRAM, the pair_stall case, and CIR reads timed against the SRAM they wait for |
| `make signoff` | both layouts to GDS, their hand-off views, our own checks, all four sign-off configurations side by side (`SIGNOFF_FLAGS=--release` for the release bars, `SIGNOFF_CORES=4` each on 15 cores) and the targets that sign-off does not measure for both layouts at both clocks (`make targets`) |
| `make handoff-release RELEASE=N` | copy the abstract, Liberty models and SDCs of both grades, for mainline's layout and the derivative's, into `handoff/` under a release's name |

A release is rebuilt from its commit: `git checkout 05e761a` (or 17784b9, ddb07ac, 7c458af,
c52ecc2, e8910ad, 9130409), an empty `build/` and `make signoff`. The lock check fails at the commits before 1.6
(*Lory-AOA releases*, section *Rebuilding a release*). `build/` may be a link to a cache folder, and a stage reruns only when its
inputs' content changes.

## Folders

| Folder | Contents |
|---|---|
| `rtl/` | one module per file, top `lory_aoa` |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and its case generator |
| `tests/` | the generated cases, scan and reset check benches, review scripts, mutant proofs, planted faults |
| `constraints/` | SDC of the functional, scan-shift and layout modes |
| `flow/`, `scripts/` | floorplan, grid, pins, scan, clock tree, routing, report and hand-off scripts, own checks; `flow/nw/` holds the derivative's own floorplan, pin and row hooks |
| `eco/` | the stages and make rules of a change on a released layout (none is open) |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of both layouts at both grades, their limits and the grid feed points |
| `handoff/` | the released abstracts, Liberty models and, from 1.4, the SDCs of both grades; from 1.6 the derivative's as `lory_aoa_nw_*` |
| `doc/` | specification, interface, integration notes, review table and releases |
| `runs/` | run table, run records and layout pictures |
