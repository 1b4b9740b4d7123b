# Lory-AOA

Lory-AOA is the angle-of-arrival block of a UWB anchor chip. One receive chain is switched across
six antennas, one per STS segment. For every segment the block correlates the derotated samples
against the STS signs over a window of 24 channel taps, normalizes the window into that antenna's
SRAM, and after the frame's eight segments finds the first path, removes the carrier drift seen on
the reference antenna and searches 256 steering vectors for the strongest beam. The result is a
64-bit angle record. The block is flat RTL in SystemVerilog, implemented on IHP SG13G2 at 133 MHz
in an L-shaped outline with eight SRAMs.

![Routed layout](runs/lory_aoa.png)

## Targets and results

Figures from the release run of commit 7a3e28a (`make signoff` on a clean checkout,
recorded in `runs/signoff.csv` and `runs/signoff_2.rst`): setup at the slow corner (1.08 V, 125 C),
hold at the fast corner, with extracted parasitics and 5% OCV, in both modes.

| Target | Required | Measured |
|---|---|---|
| Core clock, `func` and `shift` | 7.518 ns (133 MHz), 25 MHz in shift | setup slack +0.784 ns, hold +0.049 ns |
| Tap accumulate paths, no exception | worst slack at both corners | setup +1.247 ns slow, +4.772 ns fast; hold +0.577 ns slow, +0.208 ns fast (flow's extraction) |
| Angle latency after the last segment | 1,200 cycles | 906 cycles (workload), 1,024 worst of all runs |
| Unload within the segment gap | 136 cycles | 69 cycles (bound measured over AHB) |
| Size | about 32,000 cells | 33,387 logic cells at `WINDOW_TAPS` = 24 |
| Outline | L, box 1.4:1, north-east quarter notched | 1902.72 x 1360.80 um, notch 951.36 x 680.40 um |
| Utilization over the L | 54% at the start | 54.2% at the floorplan, 56.7% routed |
| Static IR drop | 3% per rail | 0.050% (0.60 mV), fed where the chip's TopMetal2 straps cross ours at an assumed 150 um pitch |
| Routing, DRC, LVS, antennas | clean, Metal1 to Metal5 for signals | 0 DRC markers (main and extra rules), LVS clean, 0 router markers, 0 antenna violations |
| Power on the workload | estimate 27.4 mW | 29.1 mW at the typical corner |

## Status

RTL freeze is declared at commit 9eef4b4 (specification, section *RTL freeze*); later RTL changes
need a reason from a report, a review or a failing test. The release run above gives **SIGNOFF PASS** for the one level, `lory_aoa`, and the project's own
checks pass.

Closed: the specification (`doc/`), the bit-exact model and its cases, the RTL of every unit, the
self-checking testbench (twelve runs), constraints for the functional and scan-shift modes,
synthesis with the window length chosen, the layout flow to GDS, the hand-off views, the project's
own checks (scan shift through all nine chains, four-state reset check, placed-design check), and
CI through placement.

Open:

- `signoff/pending` holds one row of the project's own: the locked limits plan 64,000 cells, twice
  the requirements' 32,000, so the size check does not hold the design to the requirement.
- Two mutants survive the bench (the finder's threshold-ready flag and the frame control's
  post-busy flag); both are listed in the specification with what was tried.
- The SPEF of both corners is the flow's nominal extraction, and the hand-off SDCs still read
  the sign-off command's procedures for port budgets (integration notes, *Hand-off views*).
- The grid has no Metal5 straps over the rows, a departure from the plan that has not had a
  review of its own.

## Building

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
KLayout, Yosys, Verilator, Python 3, the sign-off command `signoff`, and the team's synthesis,
place-and-route, simulation and equivalence tools, which `tools/README.rst` names with their
versions and the steps each one runs.

| Command | What it does |
|---|---|
| `make ci` (`.ci/run`) | model self-test, case check, lock, design and bench, mutants, coverage, four-state reset check, synthesis, placement, placed-design check, equivalence of the placed netlist, scan shift on the placed netlist, early sign-off |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` | synthesis into `build/synth/` |
| `make flow-place`, `flow-cts`, `flow-route`, `flow-final` | layout stages into `build/flow/` |
| `make handoff` | GDS, netlist, abstract LEF, Liberty per corner, SPEF and SDC per mode into `build/handoff/` |
| `make signoff` | the layout to GDS, the hand-off views, the own checks and the whole sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | one module per file; top `lory_aoa` |
| `tb/` | the self-checking testbench |
| `model/`, `tests/cases/` | the reference model, its case generator and the generated cases |
| `tests/scan/`, `tests/xcheck/` | benches of the scan-shift and four-state reset checks |
| `constraints/` | SDC for the functional, scan-shift and layout modes |
| `flow/`, `scripts/` | floorplan, grid, pins, scan, clock tree, routing, report and hand-off scripts; own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, grid feed points and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records and layout pictures |
