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
model and scripts were kept unchanged at that release; the ECO's changes were patches in `eco/`,
which mainline has since folded into its tree, and its stage ran on 1.0's routed database. Release 1.1 is commit ddb07ac. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it,
with an empty `build/`, built and signed off 1.0 and then the ECO, and gave **SIGNOFF PASS** for
both configurations (`signoff/lory_aoa.toml`, `signoff/lory_aoa_eco.toml`) with nothing pending,
all nine planted faults caught and all targets met on both layouts (run record
`runs/release_2.rst`). The ECO keeps 1.0's ports, pins, pin order, outline and placement; its whole
run with the kit's extra DRC rules is commit 0bbf367 (run record `runs/eco_1.rst`), whose figures
`runs/signoff.csv` records. Since 1.0 carries no spare cells, the ECO adds cells in the base layers
and is not metal-only, so the chip takes the whole GDS of 1.1.

Releases 1.0 to 1.3 are rebuilt from their release commits: `git checkout 17784b9` (or
`ddb07ac`, `7c458af`, `c52ecc2`) and `make signoff` with an empty `build/`; at `ddb07ac` that
builds 1.0 and then its ECO, at `c52ecc2` 1.2 and then its ECO. At `17784b9` and `ddb07ac` the
sign-off lock check now fails, because the locked testbench is release 1.1's bench as mainline
holds it, which those commits do not hold; every other check stands as released.

| Figure | 1.0 (release run, 17784b9) | 1.1 (release run, ddb07ac) |
|---|---|---|
| Setup, hold slack | +0.712 ns, +0.058 ns | +0.713 ns, +0.058 ns |
| Tap paths, setup slow/fast, hold slow/fast | +1.125, +4.787, +0.609, +0.206 ns | +1.124, +4.787, +0.609, +0.206 ns |
| Cells added, removed, resized, moved; nets rerouted | n/a | 177, 55, 0, 0; 524 (goals 260, 100, 0, 0; 700) |
| `clk` latency and skew, slow | 1.520 ns, 0.244 ns | 1.521 ns, 0.246 ns |
| DRC, LVS, router markers, antenna | 0, clean, 0, 0 | 0, clean, 0, 0 |
| Static IR drop, power | 0.56 mV, 29.5 mW | 0.56 mV, 29.7 mW |

## Release 1.2

Release 1.2 is a new base layout with 1.1's function, for the next tape-out (specification,
*Release 1.2*). The floor patches are folded into the RTL, 28 more clock gates stop most registers
outside the cycles in which they load, and 240 spare cells in 12 clusters serve later metal-only
changes. Outline, pins and pin order are 1.1's; the abstract differs only in the pins' antenna
figures. Release 1.2 is commit 7c458af: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout
with an empty `build/` gave **SIGNOFF PASS** with nothing pending (32 passed, all nine planted faults
caught, the record compared), and every target of our own passed (run record
`runs/release_3.rst`, 29 min 43 s). Its figures come
from the whole run of commit 4361548 with the kit's extra DRC rules, which wrote
`runs/signoff.csv` (run record `runs/base_1.rst`); the release run rebuilt the same final DEF.

| Figure | 1.1 (release run, ddb07ac) | 1.2 (whole run, 4361548) |
|---|---|---|
| Power on the workload, typical corner (target 27.0 mW) | 29.7 mW | 20.57 mW |
| Sequential, clock, combinational, macro power | 18.6, 7.3, 3.2, 0.6 mW | 11.9, 5.0, 3.1, 0.6 mW |
| Setup, hold slack | +0.713 ns, +0.058 ns | +0.555 ns, +0.062 ns |
| Tap paths, setup slow/fast, hold slow/fast | +1.124, +4.787, +0.609, +0.206 ns | +1.005, +4.739, +0.583, +0.222 ns |
| Clock gate enables, worst setup and hold | not read | +1.294 ns (slow), +0.320 ns (fast), 35 gates |
| `clk` latency and skew, slow | 1.521 ns, 0.246 ns | 1.529 ns, 0.213 ns |
| Logic cells; spare cells and ties | 33,387 and 1.1's 177 added | 33,599; 240 and 108 |
| Utilization over the L, routed (bound 61.7%) | 56.9% | 57.4% (57.1% without spares) |
| DRC, LVS, router markers, antenna | 0, clean, 0, 0 | 0, clean, 0, 0 |
| Static IR drop | 0.56 mV | 0.52 mV |

## Release 1.3

Release 1.3 adds `STATUS.floor_rejected` (bit 6, W1C), which tells software that the floor moved
a frame's first path later or sent it to the fallback, as a metal-only ECO of release 1.2's routed
layout (specification, *Release 1.3*). Every cell of 1.2 stays where it is: the new logic is 40 of
1.2's spare cells, joined by new wiring on Metal1 to Metal3, and the base layers, Metal5 and the
layers above are unchanged. Six masks change (Via1, Metal2, Via2, Metal3, Via3, Metal4); Metal4
and Via3 lose pieces of three nets that the change had to route again. The abstract equals 1.2's
byte for byte. The frozen design stays as released: mainline builds 1.2, and the RTL, model,
case, bench and mutant changes are patches in `eco/` with the stage that makes the change on 1.2's
routed database (`eco/metal.tcl`, edit list from `scripts/eco_spares.py`).

Release 1.3 is commit c52ecc2. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it,
with an empty `build/`, built and signed off 1.2 and then the ECO, and gave **SIGNOFF PASS** for
both configurations (`signoff/lory_aoa.toml`: 32 passed, nine planted faults caught;
`signoff/lory_aoa_eco.toml`: 33 passed, two planted faults caught, the frozen table and the
metal-only goals met) with nothing pending, and every target of our own passed on both layouts
(run record `runs/release_4.rst`, 57 min 58 s). It rebuilt the final DEF of the whole sign-off run
of the ECO's configuration at commit c4a54af, which wrote `runs/signoff.csv` (run record
`runs/eco_2.rst`) and gave the figures below.

| Figure | 1.2 (whole run, 4361548) | 1.3 (whole ECO run, c4a54af) |
|---|---|---|
| Cells added, removed, resized, moved; nets rerouted | n/a | 0, 0, 0, 0; 101 (bound 143) |
| Setup, hold slack | +0.555 ns, +0.062 ns | +0.485 ns, +0.062 ns |
| Tap paths, setup slow/fast, hold slow/fast | +1.005, +4.739, +0.583, +0.222 ns | +1.005, +4.739, +0.583, +0.222 ns |
| `clk` latency and skew, slow | 1.529 ns, 0.213 ns | 1.529 ns, 0.213 ns |
| Power on the workload | 20.57 mW | 20.58 mW |
| DRC, LVS, router markers, antenna, IR drop | 0, clean, 0, 0, 0.52 mV | 0, clean, 0, 0, 0.52 mV |
| Spare cells free | 240 | 200 |

## Targets and results

Figures of release 1.2 from the whole sign-off run of commit 4361548 (run record
`runs/base_1.rst`) and from `make targets` in the same run: setup at the slow corner (1.08 V,
125 C), hold at the fast corner, with sign-off's extracted parasitics and 5% OCV, in both modes.
The release run of commit 7c458af rebuilt the same layout (`runs/release_3.rst`).

| Target | Required | Measured |
|---|---|---|
| Core clock, `func` and `shift` | 7.518 ns (133 MHz), 25 MHz in shift | setup slack +0.555 ns, hold +0.062 ns |
| Tap accumulate paths, no exception | not negative at both corners, both modes | setup +1.005 ns slow, +4.739 ns fast; hold +0.583 ns slow, +0.222 ns fast (sign-off's parasitics) |
| Angle latency after the last segment | 1,200 cycles | 906 cycles (workload), 1,024 worst of all runs |
| Unload within the segment gap | 136 cycles | 69 cycles (bound measured over AHB) |
| Size | about 32,000 cells (held to +/- 10%) | 33,599 logic cells (+5.0%) at `WINDOW_TAPS` = 24, the accepted length nearest 32,000; 240 spare cells and 108 ties apart |
| Outline | L, box 1.4:1, north-east quarter notched | 1902.72 x 1360.80 um (1.398:1, 2,589,221 um2 against the locked 2,590,000), nothing of ours in the notch |
| Utilization over the L | 54% at the start | 54.5% at the floorplan, 57.4% routed with the spares, 57.1% without (bound 61.7%) |
| Clock tree (`clk`, slow corner) | budgets derived in the specification | latency 1.529 ns (2.25), skew 0.213 ns (0.301), port registers 0.037 ns off the mean (0.150), SRAMs +0.140 to +0.189 ns (0.226) |
| Clock gate enables | timed at both corners | 35 gates, worst setup +1.294 ns (slow), worst hold +0.320 ns (fast) |
| Static IR drop | 3% per rail | 0.043% (0.52 mV), fed where the chip's TopMetal2 straps cross ours at an assumed 150 um pitch |
| Routing, DRC, LVS, antennas | clean, Metal1 to Metal5 for signals | 0 DRC markers (the kit's extra rules included), LVS clean, 0 router markers, 0 antenna violations |
| Power on the workload | budget 30 mW; 27.0 mW for 1.2 | 20.57 mW at the typical corner (count of the specification: about 22.3 mW) |

## Status

RTL freeze is declared at commit 9eef4b4 (specification, section *RTL freeze*). Release 1.2
changed the RTL after it, for the power figure of 1.1's release run (29.7 mW against the 30 mW
budget), with its reason in the specification and the commits.

Closed: the specification (`doc/`), the bit-exact model and its cases, the RTL of every unit, the
self-checking testbench (twelve runs, release 1.1's bench, locked), constraints for the functional
and scan-shift modes, synthesis with the window length chosen, the layout flow to GDS with stages
rerun by content, the hand-off views (plain SDC per mode and corner checked against our
constraints, committed abstract and Liberty models in `handoff/` that sign-off compares with each
build), the project's own checks (scan shift through all nine chains, four-state reset check,
placed-design check, clock gate checks, mutant proofs, the abstract against 1.1's, `make targets`
for the targets that sign-off does not measure), faults planted by sign-off in each of them, and
CI through placement. `signoff/pending` does not exist: nothing is open.

Release 1.3 closed: the change's specification and review, the model, cases, bench and mutant
patches with their bars met on the patched copy, the metal-only stage on 1.2's routed database
with its edit step and the spare list that every spare check reads, the ECO's whole sign-off run
and targets, the hand-off views of 1.3, the integration notes and the release run.

Release 1.2 closed: the fold of 1.1's patches into mainline, the power count of each change and
the target in the specification, the review before the RTL change (review table, P1 to P5), the
clock gates with their checks, the spare cells with their counts, the new base layout with its
whole sign-off run and record, the hand-off views of 1.2 in `handoff/`, and the release run.
Releases 1.0 and 1.1 are rebuilt from their release commits, as said above.

Weaknesses that stay listed:

- The frame control's `post_busy_seen` mutant survives the bench; it is equivalent only under
  assumptions that are not proved (specification, *Coverage and mutants*). The finder's
  `threshold_busy` mutant is proved equivalent.
- `scan_en` is held by case analysis in both signed-off modes, so its paths are not timed, and
  there is no capture mode among the signed-off modes (review table, D3).
- The bench has no run at the overrun bound or with one-beat segments; the review's runs covered
  both by hand (review table, D1).
- The SPEF of the hand-off views is the nominal extraction at both corners, since the kit ships
  one set of rules.
- The ECO's edit step finds changed registers by random simulation; sign-off's equivalence checks
  of the ECO's netlist were the proof for 1.1.
- In the floor cases, bits 1 to 25 of the floor compare's low OR are decided only together with
  bit 0, and the frame and finder copies of the floor cannot be told apart at the ports.
- Two mutants change only when a clock gate opens; the locked bench cannot see them, and the clock
  gate checks catch them as a second bench, which sign-off does not count at a release (96.7% and
  85.0% by the bench alone, against bars of 26 of 30 and 14 of 20). The mutant proofs read each gate as
  open, which the bench's gate checks support but do not prove.
- Gating needed two changes for the bench's simulator: the gate wrapper marks its enables as data,
  and two cross products widen their factors first. Both are plain SystemVerilog to synthesis and
  the four-state simulator, but another version of the bench's simulator may need others.
- A change of 1.1's size (24 flops) cannot be made with the spares near the register file alone:
  10 spare flops lie within 160 um of it. The flow's spare check and the spare counts expect the
  release's full mix, so a later change must give them the spares it took.
- The abstract of 1.2 is not byte-equal to 1.1's: the pins' antenna figures follow the new
  routing. Sign-off's rebuilt check compares 1.2's views with 1.2's committed ones, and
  `make abstract-check` compares the rest with 1.1's.
- Sign-off's RTL check of 1.2 rests 187 of its 16,675 compare points, in the CORDIC, on random
  cycles rather than a proof (`runs/base_1.rst`, `runs/release_3.rst`), and that of 1.3 185 of
  16,678 (`runs/eco_2.rst`).
- The worst setup path of 1.2 (+0.555 ns, u_search/pair_pipe[1] to u_search/real_b[25]) runs
  through `u_search/_09840_`, an `o21ai_1` driving 71 fF with a 1.09 ns slew. A metal-only change
  cannot resize it: it is the first item for the next base layout.
- Release 1.3 changes Metal4 and Via3: three nets that it must route again ran partly on Metal4
  (`tap_power[31]`, whose net and only copy both use it, `post_floor[5]`, and the only `clk`
  leaves with room near the change). Metal5 and above are unchanged.
- The change's set term is the block's worst setup path in 1.3 (+0.485 ns). Its slowest net,
  the noise-tap compare `u_finder/_3854_`, has a 1.22 ns slew with 3.3 ns of slack; no spare
  `buf4` was taken.
- The ECO's bench leaves bit 6 unchecked inside a search that may set it (274 reads in its run),
  and its one-cycle set-against-clear probe rests on the bridge's fixed timing; the mid-search
  core reset is seen only from the ports.
- Without the list of spares taken, the spare target cannot tell a used spare from a free one,
  and the hand-off constraints check passes a listed flop that is lost; the final report's spare
  check catches both.
- Metal density is not checked by sign-off, and the block has fill cells but no metal or Activ
  fill, which is left to the chip's top-level fill. The kit's density deck on the release GDS
  reports the minimum-density rules of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, globally
  and in 800 um windows, and no maximum-density rule (`runs/release_1.rst`); on the GDS of 1.1 it
  reports the same rules with the same counts (`runs/release_2.rst`), and on the GDS of 1.2 and
  of 1.3 too (`runs/release_3.rst`, `runs/release_4.rst`).

## Building

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD
and OpenSTA, KLayout, Yosys, SymbiYosys, Verilator, Python 3, the sign-off command `signoff`, and
the team's synthesis, place-and-route, simulation and equivalence tools, which `tools/README.rst` names with their
versions and the steps each one runs.

| Command | What it does |
|---|---|
| `make ci` (`.ci/run`) | model self-test, case check, lock, design and bench, mutants, coverage, four-state reset check, clock gate checks, mutant proofs, synthesis, placement, placed-design check, equivalence of the placed netlist, scan shift on the placed netlist, early sign-off, and on the ECO's patched copy the model tests, case checks, generator check and bench |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` | synthesis into `build/synth/` |
| `make flow-place`, `flow-cts`, `flow-route`, `flow-final` | layout stages into `build/flow/` |
| `make handoff` | GDS, netlist, abstract LEF, Liberty per corner, SPEF, and plain SDC per mode and corner with their check, into `build/handoff/` |
| `make signoff` | release 1.2's layout to GDS, the hand-off views, the own checks, the whole sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) and the targets, then the same for the release 1.3 ECO (`make eco-signoff`, `eco-targets`, `eco-nets`) |
| `make eco-layout`, `eco-final`, `eco-handoff`, `eco-checks` | the release 1.3 ECO on 1.2's routed database into `build/eco/` |
| `make targets` | the targets that sign-off does not measure, on the built design and the sign-off run's parasitics |
| `make abstract-check` | the built abstract against release 1.1's, antenna figures aside |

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
| `handoff/` | the released abstract and Liberty models of 1.0, 1.1, 1.2 and 1.3, written by `make handoff` |
| `eco/` | release 1.3's patches, the change's logic in spare kinds and its binding, the list of spares taken, the metal-only stage and the ECO's make rules; release 1.1's base-layer stage stays for such a change |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records and layout pictures |
