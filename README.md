# Lory-AOA

Lory-AOA is the angle-of-arrival block of a UWB anchor chip. One receive chain is switched across
six antennas, one per STS segment. For every segment the block correlates the derotated samples
against the STS signs over a window of 24 channel taps, normalizes the window into CIR SRAM, and
after the frame's eight segments finds the first path, removes the carrier drift seen on the
reference antenna and searches 256 steering vectors for the strongest beam. The result is a
64-bit angle record. The block is flat RTL in SystemVerilog, implemented on IHP SG13G2 in an
L-shaped outline, and it has three layouts:

| Layout | Design | Outline | Built by |
|---|---|---|---|
| Mainline | six 256-word CIR SRAMs and two steering SRAMs | 1902.72 x 1360.80 um, north-east quarter notched | `make` |
| North-west derivative | mainline's netlist | mainline's box, north-west quarter notched | `make LAYOUT=nw` |
| Cost-down chip | three 512-word CIR SRAMs, two antennas each (RTL define `LORY_CIR512`) | 1842.24 x 1315.44 um, north-east quarter notched | `make LAYOUT=cir512` |

Each is built at 150 MHz and signed off at 150 MHz and at 133 MHz, under `signoff/lory_aoa{,_nw,_cir512}_150.toml` and `signoff/lory_aoa{,_nw,_cir512}.toml`.

<img src="runs/lory_aoa_cir512.png" alt="Routed layout of the cost-down chip" width="400">

The picture is the cost-down chip's routed layout; mainline's is [runs/lory_aoa.png](runs/lory_aoa.png)
and the derivative's [runs/lory_aoa_nw.png](runs/lory_aoa_nw.png).

The last release is 1.7, commit 4ad4fa6. It keeps release 1.6's two layouts (mainline's, unchanged
since 1.4, and the north-west derivative's) with their final DEFs and views, and adds the
cost-down chip. Its release run, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout with an
empty `build/`, gave SIGNOFF PASS under all six configurations with nothing pending and met every
target of our own for each layout at both clocks ([Release 1.7](runs/release_8.rst)). The
releases are described in [Lory-AOA releases](doc/releases.rst).

## Targets and results

Mainline's figures are those of its layout, unchanged since release 1.4, from the release runs of
1.5 and 1.6 ([Release 1.5](runs/release_6.rst), [Release 1.6](runs/release_7.rst)). Setup is
taken at the slow corner (1.08 V, 125 C) and hold at the fast corner, with sign-off's extracted
parasitics and 5% OCV.

| Target | Required | Mainline, 150 MHz | Mainline, 133 MHz |
|---|---|---|---|
| Core clock, `func` | 6.667 ns, 7.518 ns | setup +0.213 ns, hold +0.047 ns | setup +1.064 ns, hold +0.047 ns |
| Scan shift, `shift` | 25 MHz | setup +2.021 ns; `scan_en` timed at 5,163 endpoints | setup +2.872 ns |
| Tap accumulate paths, no exception | not negative at both corners | setup +0.607 / +4.098 ns, hold +0.621 / +0.222 ns | setup +1.458 / +4.949 ns |
| SRAM reads into their registers, slow corner | not negative | +0.561 ns (`u_cir5`) | 0.851 ns more |
| Angle latency after the last segment | 1,200 cycles | 906 cycles on the workload | 906 cycles |
| Unload within the segment gap | 136 cycles | 71 cycles | 69 cycles |
| Size | about 32,000 cells (+/- 10%) | 33,922 logic cells (+6.0%), 691,410 um2 routed | same |
| Outline, die area | L, box 1.4:1; at most 2,590,000 um2 | 1.398:1, 2,589,221 um2 | same |
| Utilization over the L | 54% at the start, at most 61.7% routed | 54.7%, 58.19% | same |
| Clock tree (`clk`, slow corner) | budgets of the specification | latency 1.570 ns, skew 0.187 ns, SRAMs -0.478 to -0.370 ns from their read registers | skew within 0.301 ns |
| Clock slew at the register pins, typical | 150 ps | 63.9 ps | same |
| Static IR drop | 3% per rail | 0.067% | 0.060% |
| Routing, DRC, LVS, antennas | clean, Metal1 to Metal5 for signals | 0 markers (the kit's extra rules too), LVS clean | same |
| Power on the workload, typical corner | 27.0 mW, under the 30 mW budget | 23.00 mW | 20.61 mW |

The derivatives beside mainline, 150 / 133 MHz, from their own runs ([Derivative
layout](runs/nw_layout_1.rst), [Routed layout of the cost-down chip](runs/cir512_layout_1.rst), [Release 1.7](runs/release_8.rst)):

| Figure | North-west derivative | Cost-down chip |
|---|---|---|
| Setup, `func` | +0.522 / +1.373 ns | +0.498 / +1.349 ns |
| Setup, `shift` | +1.812 / +2.663 ns | +1.915 / +2.766 ns |
| Hold, fast corner | +0.032 ns | +0.074 ns |
| Worst SRAM read, slow, 150 MHz | +0.527 ns (`u_steer0`) | +0.498 ns (`u_steer1`); 512-word SRAMs clocked 1.40 to 1.68 ns ahead of their read registers |
| `clk` latency, skew, slow | 1.763 ns, 0.209 ns | 1.579 ns, 0.160 ns without the 96 late read registers (0.703 ns with them) |
| Logic cells, area routed | 33,922, 690,798 um2 | 33,361, 661,064 um2 |
| Die area, utilization start / routed | 2,589,221 um2, 54.7% / 58.16% | 2,423,356 um2, 54.2% / 57.33% |
| Power on the workload | 23.06 / 20.66 mW | 22.40 / 20.08 mW |
| Static IR drop | 0.046% / 0.041% | 0.040% / 0.036% |
| DRC, LVS, antennas | clean | clean, the kit's extra rules once |
| Angle latency, unload (150 MHz) | 906, 71 cycles | 906, 71 cycles |

Equivalence with the RTL: sign-off's `rtl` check and `equiv` check pass for each layout; our own
proof (`make final-equiv`, `make LAYOUT=nw final-equiv`, `make LAYOUT=cir512 final-equiv`) proves
each routed netlist equal to its RTL at every compare point (1,564 for mainline's netlist, 1,090
for the cost-down chip's).

## Closed and open

`signoff` is the sign-off command installed on the machine, and the project needs it. Only its
SIGNOFF PASS counts as signed off. Releases 1.0 to 1.7 are signed off, each by a release run from
a clean checkout with nothing pending. The releases, the closed work of each and every listed
weakness are in [Lory-AOA releases](doc/releases.rst).

Closed in release 1.7, the cost-down chip:

- Its specification, written before its RTL, with the requests that meet on a shared SRAM and
  their cycles, CIR readback, the 512x32 read path and the choice of an early macro clock, and a
  review by concrete cases whose 24 findings are in the [review table](doc/design_review.rst)
  (*Review of the cost-down derivative's plan*).
- Its RTL under `LORY_CIR512`, with mainline's netlist unchanged; its model, `pair_stall` case and
  bench at both clocks; coverage (100% of lines) and mutants (30 of 30, 18 of 20).
- Its trial ([Trial of the cost-down chip's layout](runs/cir512_trial_1.rst)), routed layout and
  sign-off at both clocks ([Routed layout of the cost-down chip](runs/cir512_layout_1.rst)), its
  targets ([Targets of the cost-down chip](runs/targets512_1.rst)), hand-off views and integration
  notes ([Integration notes](doc/integration.rst), section *Cost-down chip*).
- Shift mode's 15,826 excepted endpoints explained per exception ([Shift mode with scan_en
  timed](runs/scan_en_1.rst)), and `make final-equiv` writing each layout's proof to its own folder.

Open:

- Mainline's setup margin at 150 MHz is +0.213 ns, in the search's products.
- The frame control's `post_busy_seen` mutant survives the bench in all three designs; its proof
  at frame control's ports is complete, the step to the block's ports argued.
- The cost-down chip's read registers are clocked 1.4 to 1.7 ns after their SRAMs and lie outside
  the skew budget (0.70 ns with them), which the read window holds instead; a hook of the layout
  removes a redundant `rst_n` term that synthesis left past the scan bypass, and it matches only
  that shape.
- No bench case has the drift corrector refused by the next frame's unload of the reference's
  pair (review finding C6).
- The lock check fails at release commits before 1.7, which lack the cost-down limits.
- The other weaknesses are listed in [Lory-AOA releases](doc/releases.rst).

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
| `make LAYOUT=cir512 flow-final`, `handoff`, `targets`, `final-equiv` | the cost-down chip's layout in `build/cir512/`, its views named `lory_aoa_cir512*`, its targets and its routed netlist proved equal to its RTL |
| `make LAYOUT=nw flow-place` ... `flow-final`, `floorplan-check`, `early`, `targets` | the same steps for the derivative layout, in `build/nw/`, from the same synthesized netlist |
| `make LAYOUT=cir512 synth`, `xcheck`, `equiv` | the cost-down chip, whose three 512-word CIR SRAMs hold two antennas each (RTL define `LORY_CIR512`): synthesis into `build/cir512/synth/`, its reset check and its netlist proved equal to its RTL |
| `make LAYOUT=cir512 bench`, `bench-150` | the cost-down chip's bench at both clocks, with `LORY_CIR512` defined for the testbench too: the finder's reads refused by an unload of either antenna of an SRAM, the pair_stall case, and CIR reads timed against the SRAM they wait for |
| `make signoff` | the three layouts to GDS, their hand-off views, our own checks, all six sign-off configurations (`SIGNOFF_FLAGS=--release` for the release bars, `SIGNOFF_CORES=4` each on 15 cores) and the targets that sign-off does not measure for each layout at both clocks (`make targets`) |
| `make handoff-release RELEASE=N` | copy the abstract, Liberty models and SDCs of both grades, for each of the three layouts, into `handoff/` under a release's name |

A release is rebuilt from its commit: `git checkout 4ad4fa6` (or 17784b9, ddb07ac, 7c458af,
c52ecc2, e8910ad, 9130409, 05e761a), an empty `build/` and `make signoff`. The lock check fails at the commits before 1.7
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
| `flow/`, `scripts/` | floorplan, grid, pins, scan, clock tree, routing, report and hand-off scripts, own checks; `flow/nw/` and `flow/cir512/` hold the derivative's and the cost-down chip's own hooks |
| `eco/` | the stages and make rules of a change on a released layout (none is open) |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of the three layouts at both grades, their limits and the grid feed points |
| `handoff/` | the released abstracts, Liberty models and, from 1.4, the SDCs of both grades; from 1.6 the derivative's as `lory_aoa_nw_*`, from 1.7 the cost-down chip's as `lory_aoa_cir512*` |
| `doc/` | specification, interface, integration notes, review table and releases |
| `runs/` | run table, run records and layout pictures |
