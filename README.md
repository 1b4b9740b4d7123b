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

Figures from commit 6ac93f3 (layout) and b7d3297 (bench), at the slow corner (1.08 V, 125 C) for
setup and the fast corner for hold; the runs are recorded in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 7.518 ns (133 MHz) | setup slack +0.908 ns, hold +0.037 ns | sign-off slack check on the routed layout (`runs/final_1.rst`) |
| Tap accumulate paths, no exception | worst slack reported at both corners | setup +1.095 ns slow, +4.705 ns fast; hold +0.597 ns slow, +0.216 ns fast | flow's extracted report (`runs/final_1.rst`) |
| Angle latency after the last segment | 1,200 cycles | 906 cycles (workload), 958 worst of all runs | bench |
| Unload within the segment gap | 136 cycles | 69 cycles (bound measured over AHB) | bench |
| Size | about 32,000 cells | 33,387 logic cells at `WINDOW_TAPS` = 24 | synthesis (`runs/sizing.rst`) |
| Utilization over the L | 54% at the start | 54% at the floorplan, 56.7% routed | flow (`runs/runs.rst`) |
| Outline | L, box 1.4:1, north-east quarter notched | 1906.56 x 1360.80 um, notch 953.28 x 680.40 um | flow |
| Routing | Metal1 to Metal5 for signals | 0 router markers, 0 antenna violations | flow (`runs/route_1.rst`) |
| Static IR drop | 3% per rail | to be measured | sign-off |

## Status

Closed: the specification (`doc/`), the bit-exact model and its cases, the RTL of every unit,
the self-checking testbench (twelve runs), constraints for the functional and scan-shift modes,
synthesis with the window length chosen, the layout flow to GDS, and CI through placement with
equivalence of the placed netlist and the early sign-off run.

Open: the design is **not signed off**. The first whole sign-off run is listed in
`signoff/pending` with each failing item; hand-off views (LEF abstract, Liberty, SPEF) are not
built yet; RTL freeze is not declared.

## Building

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
KLayout, Yosys, Verilator, Python 3, the sign-off command `signoff`, and the team's synthesis,
place-and-route, simulation and equivalence tools, which `tools/README.rst` names with their
versions and the steps each one runs.

| Command | What it does |
|---|---|
| `make ci` (`.ci/run`) | model self-test, case check, lock, design and bench, mutants, coverage, synthesis, placement, placed-design check, equivalence of the placed netlist, early sign-off |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` | synthesis into `build/synth/` |
| `make flow-place`, `flow-cts`, `flow-route`, `flow-final` | layout stages into `build/flow/` |
| `make signoff` | the layout to GDS and the whole sign-off run |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | one module per file; top `lory_aoa` |
| `tb/` | the self-checking testbench |
| `model/`, `tests/cases/` | the reference model, its case generator and the generated cases |
| `constraints/` | SDC for the functional, scan-shift and layout modes |
| `flow/`, `scripts/` | floorplan, grid, pins, scan, clock tree, routing and report scripts; own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records and layout pictures |
