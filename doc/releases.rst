Lory-AOA has been released eight times in the L-shaped outline of the specification: four times
as a layout at 133 MHz, as releases 1.4 and 1.5, one layout signed off at 150 MHz and at 133 MHz,
as release 1.6, that layout and a derivative layout of the same design notched at the north-west,
and as release 1.7, those two and the cost-down chip with three 512-word CIR SRAMs, each layout
signed off at both clocks. A
release is a commit of mainline whose release run, ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout with an empty ``build/``, gave SIGNOFF PASS with nothing pending and passed every
check and target of our own.

=======  =======  ===============================================  ===========================
Release  Commit   Layout                                           Release run
=======  =======  ===============================================  ===========================
1.0      17784b9  the first layout, from synthesis                 run record *Release 1.0*
1.1      ddb07ac  1.0 with a functional ECO in the base layers     run record *Release 1.1*
1.2      7c458af  a new base layout with 1.1's function            run record *Release 1.2*
1.3      c52ecc2  1.2 with a metal-only ECO                        run record *Release 1.3*
1.4      e8910ad  a new base layout with 1.3's function, built     run record *Release 1.4*
                  at 150 MHz and signed off at 150 and 133 MHz
1.5      9130409  1.4's layout, with ``scan_en`` timed in shift    run record *Release 1.5*
                  mode and the listed test gaps closed
1.6      05e761a  1.5 and mainline's layout, with a derivative      run record *Release 1.6*
                  layout notched at the north-west
1.7      4ad4fa6  1.6's two layouts and the cost-down chip, three  run record *Release 1.7*
                  512-word CIR SRAMs in a smaller L
=======  =======  ===============================================  ===========================

Rebuilding a release
--------------------

A release is rebuilt from its commit: ``git checkout 4ad4fa6`` (or 17784b9, ddb07ac, 7c458af,
c52ecc2, e8910ad, 9130409, 05e761a), an empty ``build/`` and ``make signoff``. At ddb07ac this builds 1.0 and then
its ECO, and at c52ecc2 it builds 1.2 and then its ECO. At e8910ad and 9130409 it builds the one
layout of 1.4 and 1.5 and signs it off under both configurations. At 05e761a it builds mainline's
layout and the derivative's and signs each off under its two configurations, and at 4ad4fa6 the
three layouts under six.

The sign-off lock check fails at the release commits before 1.6. The lock has since taken in the
limits of the 150 MHz grade (``signoff/lory_aoa_150.limits.toml``), which no commit before 1.4
holds, and the derivative's limits at both clocks (``signoff/lory_aoa_nw.limits.toml`` and
``signoff/lory_aoa_nw_150.limits.toml``), which no commit before 1.6 holds. ``signoff lock`` on a
checkout of 9130409 (1.5) reported ``2 of 4 locked files are missing or changed``, naming the
derivative's two, and on 7c458af (1.2) ``3 of 4``, before the lock took in the cost-down chip's
two limits files, which no commit before 1.7 holds. On a checkout of 05e761a (1.6) it now reports
``2 of 6 locked files are missing or changed``, naming those two. Every other check stands as released.

Release 1.0
-----------

Release 1.0 is commit 17784b9. Its release run gave SIGNOFF PASS with nothing pending, and every
check of our own passed (run record *Release 1.0*). The sign-off command writes no record in a
release run, so the record of 1.0 in ``runs/signoff.csv`` is that of the whole run of commit
e5adc5e on the same layout, and the release run's figures lie within 2% of it.

The RTL of release 1.0 was frozen at commit 9eef4b4 (specification, section *RTL freeze*).

Release 1.1
-----------

Release 1.1 adds ``DETECT.floor``, an absolute floor under the first-path threshold, as a
functional ECO of 1.0's routed layout (specification, section *Release 1.1*). The frozen design's
RTL, bench, model and scripts stayed as they were at that release. The ECO's changes were patches
in ``eco/``, which mainline has since folded into its tree, and its stage ran on 1.0's routed
database.

Release 1.1 is commit ddb07ac. Its release run built and signed off 1.0 and then the ECO, and gave
SIGNOFF PASS for both configurations (``signoff/lory_aoa.toml``, ``signoff/lory_aoa_eco.toml``)
with nothing pending, all nine planted faults caught and every target met on both layouts (run
record *Release 1.1*). The ECO keeps 1.0's ports, pins, pin order, outline and placement. Its whole
run with the kit's extra DRC rules is that of commit 0bbf367 (run record *ECO of release 1.1*),
whose figures ``runs/signoff.csv`` recorded for 1.1. Release 1.0 carries no spare cells, so the
ECO adds cells in the base layers and is not metal-only, and the chip takes the whole GDS of 1.1.

====================================  ==========================  ==========================
Figure                                1.0 (release run, 17784b9)  1.1 (release run, ddb07ac)
====================================  ==========================  ==========================
Setup, hold slack                     +0.712 ns, +0.058 ns        +0.713 ns, +0.058 ns
Tap paths, setup slow and fast        +1.125 ns, +4.787 ns        +1.124 ns, +4.787 ns
Tap paths, hold slow and fast         +0.609 ns, +0.206 ns        +0.609 ns, +0.206 ns
Cells added, removed, resized, moved  n/a                         177, 55, 0, 0 (goals 260,
                                                                  100, 0, 0)
Nets rerouted                         n/a                         524 (goal 700)
``clk`` latency and skew, slow        1.520 ns, 0.244 ns          1.521 ns, 0.246 ns
DRC, LVS, router markers, antenna     0, clean, 0, 0              0, clean, 0, 0
Static IR drop                        0.56 mV                     0.56 mV
Power on the workload                 29.5 mW                     29.7 mW
====================================  ==========================  ==========================

Release 1.2
-----------

Release 1.2 is a new base layout with 1.1's function, for the next tape-out (specification,
section *Release 1.2*). The floor patches are folded into the RTL, 28 more clock gates stop most
registers outside the cycles in which they load, and 240 spare cells in 12 clusters serve later
metal-only changes. Outline, pins and pin order are 1.1's, and the abstract differs only in the
pins' antenna figures. Release 1.2 changed the RTL after the freeze, for the power figure of 1.1's
release run (29.7 mW against the 30 mW budget), with its reason in the specification.

Release 1.2 is commit 7c458af. Its release run gave SIGNOFF PASS with nothing pending (32 passed,
all nine planted faults caught, the record compared), and every target of our own passed, in
29 min 43 s (run record *Release 1.2*). Its figures come from the whole run of commit 4361548 with
the kit's extra DRC rules, which wrote ``runs/signoff.csv`` (run record *New base of release 1.2*).
The release run rebuilt the same final DEF.

=======================================  ==========================  =============================
Figure                                   1.1 (release run, ddb07ac)  1.2 (whole run, 4361548)
=======================================  ==========================  =============================
Power on the workload, typical corner    29.7 mW                     20.57 mW (target 27.0 mW)
Sequential, clock, combinational, macro  18.6, 7.3, 3.2, 0.6 mW      11.9, 5.0, 3.1, 0.6 mW
Setup, hold slack                        +0.713 ns, +0.058 ns        +0.555 ns, +0.062 ns
Tap paths, setup slow and fast           +1.124 ns, +4.787 ns        +1.005 ns, +4.739 ns
Tap paths, hold slow and fast            +0.609 ns, +0.206 ns        +0.583 ns, +0.222 ns
Clock gate enables, setup and hold       not read                    +1.294 ns (slow), +0.320 ns
                                                                     (fast), 35 gates
``clk`` latency and skew, slow           1.521 ns, 0.246 ns          1.529 ns, 0.213 ns
Logic cells, spare cells and ties        33,387 and 1.1's 177 added  33,599, 240 and 108
Utilization over the L, routed           56.9%                       57.4%, 57.1% without spares
                                                                     (bound 61.7%)
DRC, LVS, router markers, antenna        0, clean, 0, 0              0, clean, 0, 0
Static IR drop                           0.56 mV                     0.52 mV
=======================================  ==========================  =============================

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

These figures come from the whole sign-off run of commit 4361548 (run record *New base of release
1.2*) and from ``make targets`` in the same run. Setup is taken at the slow corner (1.08 V, 125 C)
and hold at the fast corner, with sign-off's extracted parasitics and 5% OCV, in both modes. The
release run of commit 7c458af rebuilt the same layout.

=====================================  ===============================  =========================================
Target                                 Required                         Measured
=====================================  ===============================  =========================================
Core clock, ``func`` and ``shift``     7.518 ns (133 MHz), 25 MHz in    setup slack +0.555 ns, hold +0.062 ns
                                       shift
Tap accumulate paths, no exception     not negative at both corners,    setup +1.005 ns slow, +4.739 ns fast;
                                       both modes                       hold +0.583 ns slow, +0.222 ns fast
Angle latency after the last segment   1,200 cycles                     906 cycles (workload), 1,024 worst of
                                                                        all runs
Unload within the segment gap          136 cycles                       69 cycles (bound measured over AHB)
Size                                   about 32,000 cells (held to      33,599 logic cells (+5.0%) at
                                       +/- 10%)                         ``WINDOW_TAPS`` = 24, the accepted length
                                                                        nearest 32,000; 240 spare cells and 108
                                                                        ties apart
Outline                                L, box 1.4:1, north-east         1902.72 x 1360.80 um (1.398:1),
                                       quarter notched                  2,589,221 um2 against the locked
                                                                        2,590,000, nothing of ours in the notch
Utilization over the L                 54% at the start                 54.5% at the floorplan, 57.4% routed
                                                                        with the spares, 57.1% without (bound
                                                                        61.7%)
Clock tree (``clk``, slow corner)      budgets derived in the           latency 1.529 ns (2.25), skew 0.213 ns
                                       specification                    (0.301), port registers 0.037 ns off the
                                                                        mean (0.150), SRAMs +0.140 to +0.189 ns
                                                                        (0.226)
Clock gate enables                     timed at both corners            35 gates, worst setup +1.294 ns (slow),
                                                                        worst hold +0.320 ns (fast)
Static IR drop                         3% per rail                      0.043% (0.52 mV), fed where the chip's
                                                                        TopMetal2 straps cross ours at an
                                                                        assumed 150 um pitch
Routing, DRC, LVS, antennas            clean, Metal1 to Metal5 for      0 DRC markers (the kit's extra rules
                                       signals                          included), LVS clean, 0 router markers,
                                                                        0 antenna violations
Power on the workload                  budget 30 mW, 27.0 mW for 1.2    20.57 mW at the typical corner (the
                                                                        specification's count: about 22.3 mW)
=====================================  ===============================  =========================================

Release 1.2 closed the fold of 1.1's patches into mainline, the power count of each change and the
target in the specification, the review before the RTL change (review table, P1 to P5), the clock
gates with their checks, the spare cells with their counts, the new base layout with its whole
sign-off run and record, the hand-off views of 1.2 in ``handoff/`` and the release run.

Release 1.3
-----------

Release 1.3 adds ``STATUS.floor_rejected`` (bit 6, W1C), which tells software that the floor moved
a frame's first path later or sent it to the fallback, as a metal-only ECO of 1.2's routed layout
(specification, section *Release 1.3*). Every cell of 1.2 stays where it is. The new logic is 40 of
1.2's spare cells, joined by new wiring on Metal1 to Metal3, and the base layers, Metal5 and the
layers above are unchanged. Six masks change (Via1, Metal2, Via2, Metal3, Via3, Metal4). Metal4 and
Via3 lose pieces of three nets that the change had to route again. The abstract equals 1.2's byte
for byte.

The frozen design stayed as released at that commit. Mainline built 1.2, and the RTL, model, case,
bench and mutant changes were patches in ``eco/``, with the stage that makes the change on 1.2's
routed database (``eco/metal.tcl``) and its edit list from ``scripts/eco_spares.py``.

Release 1.3 is commit c52ecc2. Its release run built and signed off 1.2 and then the ECO, and gave
SIGNOFF PASS for both configurations with nothing pending: ``signoff/lory_aoa.toml`` with 32 passed
and nine planted faults caught, ``signoff/lory_aoa_eco.toml`` with 33 passed, two planted faults
caught and the frozen table and metal-only goals met. Every target of our own passed on both
layouts (run record *Release 1.3*, 57 min 58 s). The run rebuilt the final DEF of the whole sign-off
run of the ECO's configuration at commit c4a54af, which wrote ``runs/signoff.csv`` (run record *ECO
of release 1.3*) and gave these figures:

=======================================  =========================  =============================
Figure                                   1.2 (whole run, 4361548)   1.3 (whole ECO run, c4a54af)
=======================================  =========================  =============================
Cells added, removed, resized, moved     n/a                        0, 0, 0, 0
Nets rerouted                            n/a                        101 (bound 143)
Setup, hold slack                        +0.555 ns, +0.062 ns       +0.485 ns, +0.062 ns
Tap paths, setup slow and fast           +1.005 ns, +4.739 ns       +1.005 ns, +4.739 ns
Tap paths, hold slow and fast            +0.583 ns, +0.222 ns       +0.583 ns, +0.222 ns
``clk`` latency and skew, slow           1.529 ns, 0.213 ns         1.529 ns, 0.213 ns
Power on the workload                    20.57 mW                   20.58 mW
DRC, LVS, router markers, antenna        0, clean, 0, 0             0, clean, 0, 0
Static IR drop                           0.52 mV                    0.52 mV
Spare cells free                         240                        200
=======================================  =========================  =============================

Release 1.3 closed the change's specification and review, the model, case, bench and mutant
patches with their bars met on the patched copy, the metal-only stage on 1.2's routed database with
its edit step and the spare list that every spare check reads, the ECO's whole sign-off run and
targets, the hand-off views of 1.3, the integration notes and the release run.

Release 1.4
-----------

Release 1.4 is a new base layout with release 1.3's function, for the 150 MHz grade (specification,
section *The 150 MHz grade*). It is synthesized and built at 6.667 ns in the released outline, with
the same SRAM placement, pins, scan chains, power grid, clock gates and 240 spare cells, and the
same layout is signed off at 150 MHz (``signoff/lory_aoa_150.toml``) and at 133 MHz
(``signoff/lory_aoa.toml``). Its abstract equals 1.3's in all but the pins' antenna figures, and
its hand-off views add the SDCs of both grades. What changed against 1.2's layout:

* Each SRAM is clocked on purpose ahead of its read registers, by a buffer fed from the net of its
  read gate (section *SRAM clocks of the grade*). This fixed the SRAM reads at 150 MHz and the
  clock slew failure of mainline's own layout at 133 MHz.
* The RTL changes for speed cost no cycle: the finder compares with a threshold shifted once at its
  last step, the drift corrector and the CORDIC start their selects at registers, and the search
  starts its sums at a rounding register.
* The layout's repair holds every pin to 0.6 ns of transition.

The release run of commit e8910ad gave SIGNOFF PASS under both configurations with 32 passed, the
eleven views rebuilt, nothing pending and every target met at both clocks, and the kit's extra DRC
rules passed on its build afterwards (run record *Release 1.4*). The figures below are those of the
layout of commit 3d893b9 that the release commit's recorded figures and hand-off views come from
(run record *New base of release 1.4*):

=======================================  ======================  ======================
Figure                                   150 MHz                 133 MHz
=======================================  ======================  ======================
Setup slack, ``func``, slow corner       +0.213 ns               +1.064 ns
Setup slack, ``shift``, slow corner      +2.525 ns               +3.376 ns
Hold slack, fast corner                  +0.047 ns               +0.047 ns
Tap paths, setup slow and fast           +0.607 ns, +4.098 ns    +1.458 ns, +4.949 ns
Tap paths, hold slow and fast            +0.621 ns, +0.222 ns    +0.621 ns, +0.222 ns
``clk`` latency and skew, slow           1.570 ns, 0.187 ns      1.570 ns, 0.187 ns
SRAMs from their read registers, slow    -0.478 to -0.370 ns     -0.478 to -0.370 ns
Clock slew at the pins, typical          63.9 ps                 63.9 ps
Power on the workload, typical           23.00 mW                20.61 mW
Static IR drop                           0.81 mV (0.067%)        0.72 mV (0.060%)
Utilization of the L, start and routed   54.7%, 58.19%           54.7%, 58.19%
Synthesized cells, logic cells           35,878, 33,922          35,878, 33,922
=======================================  ======================  ======================

Release 1.5
-----------

Release 1.5 keeps release 1.4's layout and closes weaknesses that the constraints and tests could
close. Its final DEF, GDS, netlist, abstract and Liberty models equal 1.4's, and only the ``shift``
SDCs of both grades change:

* Shift mode leaves ``scan_en`` free. It gets the tester's budget on ``clk`` and on ``hclk``, every
  path from it is bounded by that budget plus one ``clk`` period, and the functional paths behind
  the scan multiplexers are timed at 40 ns with them (run record *Shift mode with scan_en
  timed*). Both configurations list the reset bypass of shift mode as a crossing of that mode.
* The model applies the overrun bound exactly, and the bench's cases gap_taken and gap_overrun
  put segments, one beat long among them, 54 and 53 cycles apart (specification, section *Bench runs*).
* The bench writes only the steering points that change between cases, which brought its twelve
  runs from 32.9 s and 31.4 s to 28.8 s and 30.8 s of wall time in the release runs.
* The clock gate checks assert that no reader takes a wrapper's read data in the gap after a read
  that a core reset cuts, with a planted fault in both configurations (run record *Clock gate
  checks: read data taken after a cut read*).
* ``make final-equiv`` proves the routed netlist equal to the RTL, and the records say which check
  proves each netlist (run record *Equivalence of release 1.4's netlists*).
* Two proofs show that the units around frame control keep the assumptions of the
  ``post_busy_seen`` mutant's proof (specification, section *Coverage and mutants*).

The release run of commit 9130409 gave SIGNOFF PASS under both configurations with 32 passed,
nothing pending and the eleven views rebuilt, and every target of our own passed at both clocks.
Its final DEF is 1.4's (run record *Release 1.5*). The figures that changed, from that run and from
run record *Shift mode with scan_en timed*:

=======================================  ======================  ======================
Figure                                   150 MHz                 133 MHz
=======================================  ======================  ======================
Setup slack, ``func``, slow corner       +0.213 ns               +1.064 ns
Setup slack, ``shift``, slow corner      +2.021 ns, 1.4 +2.525   +2.872 ns, 1.4 +3.376
Hold slack, fast corner                  +0.047 ns               +0.047 ns
``scan_en`` endpoints in ``shift``       5,163 (1.4: 0)          5,163 (1.4: 0)
``scan_en`` hold, fast corner            +0.199 ns               +0.199 ns
Timed and excepted endpoints             35,578, 15,826          35,578, 15,826
Bench wall time, twelve runs             28.8 s (1.4: 32.9 s)    30.8 s (1.4: 31.4 s)
Power on the workload, typical           23.00 mW                20.61 mW
=======================================  ======================  ======================

Every other figure of release 1.4's table stands, since the layout is the same.

Release 1.6
-----------

Release 1.6 keeps release 1.5's RTL, constraints, bench and mainline's layout, and adds a second
layout of the same design for the anchor's derivative chip, which places the receive front end's
digital block at the north-west corner of the block's slot (specification, section *Derivative
layout with the north-west notch*).

* Mainline's layout is rebuilt unchanged. Its final DEF equals release 1.5's, and its eleven views,
  copied as ``handoff/lory_aoa_1.6*``, equal 1.5's byte for byte.
* The derivative holds the same synthesized netlist in the same bounding box with the north-west
  quarter notched. Its macros are mainline's mirrored east for west, its beat, sign and marker pins
  stand on the notch's south and east edges, and its clock, reset and scan pins on the west edge
  below the notch. ``make LAYOUT=nw`` builds it in ``build/nw`` from its own floorplan hooks
  (``flow/nw``), and mainline's scripts and stamps are unchanged.
* A review of the derivative's plan by concrete cases found four points (the clock trunk, the
  notch targets, the pin tracks and a claim on the data flow), all closed (review table, *Review
  of the derivative floorplan*). The trial judged it against mainline at placement, tree and
  global route, and nothing was changed after it (run record *Trial of the derivative layout*).
* The derivative has its own sign-off configurations, ``signoff/lory_aoa_nw.toml`` (133 MHz) and
  ``signoff/lory_aoa_nw_150.toml`` (150 MHz), under its locked limits, with mainline's modes,
  crossings and checks, its layout faults planted in its own build (a pin on the wrong edge and a
  cell in the north-west quarter among them), and thirteen rebuilt views
  (``handoff/lory_aoa_nw_1.6*``, a Liberty pair for each grade). ``make targets`` holds it at both
  clocks with the north-west quarter as its notch.
* CI places the derivative from the same netlist and runs its floorplan and scan checks and an
  early sign-off.

The release run of commit 05e761a (77 min 54 s, run record *Release 1.6*) rebuilt both layouts
from a clean checkout and gave SIGNOFF PASS under all four configurations with 32 passed and
nothing pending, with the eleven views of mainline and the thirteen of the derivative rebuilt, and
every target of our own passed for both layouts at both clocks. Mainline's final DEF is 1.4's and
1.5's, so its figures stand as in the table of release 1.5. The derivative's final DEF has SHA-256
``909884912b7d03e6``. Its figures beside mainline's, from run record *Derivative layout*:

=======================================  ======================  ======================
Derivative figure (mainline's)           150 MHz                 133 MHz
=======================================  ======================  ======================
Setup slack, ``func``, slow corner       +0.522 ns (+0.213)      +1.373 ns (+1.064)
Setup slack, ``shift``, slow corner      +1.812 ns (+2.021)      +2.663 ns (+2.872)
Hold slack, fast corner                  +0.032 ns (+0.047)      +0.032 ns (+0.047)
``clk`` mean latency, slow corner        1.763 ns (1.570)        1.763 ns (1.570)
``clk`` skew, slow corner                0.209 ns (0.187)        0.209 ns (0.187)
Clock slew at the register pins          68.0 ps (63.9)          68.0 ps (63.9)
Static IR drop, worst rail               0.046% (0.067%)         0.041% (0.060%)
Power on the workload, typical           23.06 mW (23.00)        20.66 mW (20.61)
Utilization, floorplan / routed          54.7% / 58.16%          54.7% / 58.16%
                                         (54.7% / 58.19%)        (54.7% / 58.19%)
=======================================  ======================  ======================

Release 1.7
-----------

Release 1.7 keeps release 1.6's design and both of its layouts, and adds the cost-down chip, whose
three 512-word CIR SRAMs each hold two antennas (specification, section *Cost-down derivative
with 512-word CIR memories*).

* Mainline's synthesized netlist and both 1.6 layouts are rebuilt unchanged: the same final DEFs,
  and views equal to 1.6's. The RTL selects the memory set with the define ``LORY_CIR512``, and
  without it every file elaborates as before.
* The chip arbitrates each SRAM between the two antennas' requests, so an unload of one antenna
  refuses the finder's and drift corrector's reads of its pair, and an AHB read of the CIR window
  waits up to ``W + 4`` cycles. The model gives the moved compare cycles, and the bench's
  ``pair_stall`` case and CIR readback check them at both clocks.
* The 512x32 macro's access (6.45 ns at the slow corner) does not fit 150 MHz with its read
  register clocked with it, so each macro is clocked 1.4 to 1.7 ns ahead of its read registers,
  by the tree's structure and a delay cell in front of the read gate. No cycle changes.
* The outline is derived anew at 54%: 1,842.24 x 1,315.44 um, 2,423,356 um2 against the limit of
  2,500,000 um2.
* A review of the plan by concrete cases found 24 points, 5 of them high (review table, *Review of
  the cost-down derivative's plan*).
* The chip has its own configurations, targets, faults, thirteen hand-off views and CI steps
  (bench at both clocks, synthesis, placement, placed check and early sign-off).

The release run of commit 4ad4fa6 (66 min 23 s, run record *Release 1.7*) rebuilt the three
layouts from a clean checkout and gave SIGNOFF PASS under all six configurations, 32 passed each
and nothing pending, with the views of every layout rebuilt equal to the committed ones, and every
target of our own passed for each layout at both clocks. Mainline's final DEF
(``7b6c70763cbdacb6``), the derivative's (``909884912b7d03e6``) and mainline's synthesized netlist
(``63b3ad351fa160b7``) are 1.6's. The cost-down chip's final DEF has SHA-256
``166a6d0b38893f4a``, the same as in its whole runs, whose figures stand (specification, section
*Release 1.7*).

Weaknesses
----------

These weaknesses were listed at release 1.5 and stay listed, for both layouts, with those that
release 1.6 added at the end. Release 1.5's closed ones are below. Release 1.5 closed five (review table, *Weaknesses closed in release 1.5*): ``scan_en``
untimed in the signed-off modes (run record *Shift mode with scan_en timed*), the bench's missing
runs at the overrun bound and with one-beat segments (cases gap_taken and gap_overrun), the clock
gate checks' gap after a cut read (run record *Clock gate checks: read data taken after a cut
read*), the bench's time (run record *Release 1.5*), and the partial proof of the CORDIC, which
``make final-equiv`` replaced by a proof of the routed netlist with nothing open (run record
*Equivalence of release 1.4's netlists*).

* The frame control's ``post_busy_seen`` mutant survives the bench. Proofs show that frame
  control's ports differ only by an extra ``post_abort``, and that the units around it keep the
  proof's assumptions, but the step to the block's ports is argued, not proved. The mutant differs
  only when a start marker arrives after the record is handed over and before the frame gap
  expires. Its extra abort then clears only the search's peak, which the next search start clears
  in both designs, so no test at the ports can see it (specification, section *Coverage and
  mutants*). The finder's ``threshold_busy`` mutant is proved equivalent.
* The SPEF of the hand-off views is the nominal extraction at both corners, since the kit ships
  one set of rules.
* The ECO's edit step for a change in the base layers finds changed registers by random
  simulation. Sign-off's equivalence checks of the ECO's netlist were the proof for 1.1.
* In the floor cases, bits 1 to 25 of the floor compare's low OR are decided only together with
  bit 0, and the frame and finder copies of the floor cannot be told apart at the ports.
* Two mutants change only when a clock gate opens. The bench cannot see them, and the clock gate
  checks catch them as a second bench, which sign-off does not count at a release (96.7% and 85.0%
  by the bench alone, against bars of 26 of 30 and 14 of 20). The mutant proofs read each gate as
  open, which the bench's gate checks support but do not prove.
* Gating needed two changes for the bench's simulator: the gate wrapper marks its enables as data,
  and two cross products widen their factors first. Both are plain SystemVerilog to synthesis and
  the four-state simulator, but another version of the bench's simulator may need others.
* A change of 1.1's size (24 flops) cannot be made with the spares near the register file alone,
  because only 10 spare flops lie within 160 um of it. The flow's spare check and the spare counts
  expect the release's full mix, so a later change must give them the spares it took.
* The abstract of 1.2 is not byte-equal to 1.1's, since the pins' antenna figures follow the new
  routing. Sign-off's rebuilt check compared 1.2's views with 1.2's committed ones, and ``make
  abstract-check`` compares the rest with 1.1's.
* Sign-off's RTL check of 1.2 rests 187 of its 16,675 compare points on random cycles rather than a
  proof (run records *New base of release 1.2* and *Release 1.2*), that of 1.3 rests 185 of 16,678
  (run record *ECO of release 1.3*), and that of 1.4 and 1.5 rests 218 of 16,831 (run record
  *Release 1.4*). Earlier records placed them all in the CORDIC, because the check's note names
  the first three in name order. They lie in the CORDIC, the finder and the search (34, 61 and 123
  at 1.4). The project's own equivalence check proves the synthesized, placed and routed netlists
  of 1.4 equal to the RTL with nothing open, but its run of the routed netlist (``make
  final-equiv``) is outside CI and sign-off (run record *Equivalence of release 1.4's netlists*).
* Release 1.2's worst setup path ran through ``u_search/_09840_``, an ``o21ai_1`` driving 71 fF
  with a 1.09 ns slew. In release 1.4 the layout's repair holds every pin to 0.6 ns of transition,
  so such a gate is buffered. The search's operand registers, which took the pair select off the
  multipliers by structure, were taken out again because they put the start utilization at 55.2%.
* Release 1.4 has +0.213 ns of setup at 150 MHz, in the search's products, thinner than 1.3's
  +0.485 ns at 133 MHz.
* The clock gate checks' rule for the gap after a cut read has seen only the finder's load fail.
  No run cuts a steering read, so the search's and the bridge's steering reads have never been
  watched in such a gap, and the rule finds the source wrapper through the design's own selects
  (run record *Clock gate checks: read data taken after a cut read*).
* Sign-off's DRC does not check density, which is left to the chip's fill.
* The bench's twelve runs took 28.8 s (150 MHz) and 30.8 s (133 MHz) of wall time together in the
  release run of 1.5, with both configurations running side by side, within the 32 s that we
  allow them and the 40 s that the design description declares. A more loaded machine takes
  longer. The first case of each run loads the whole steering table over AHB, and later cases
  write only the points in which their table differs.
* The bench's longest angle latency, 1,148 cycles after slot 7 against the 1,200 of the
  specification, is in gap_taken, whose short segments 54 cycles apart put the unload of slot 7
  against the finder's reads. The workload gives 906 cycles.
* In shift mode every path from ``scan_en`` is bounded by its 16 ns budget plus one ``clk`` period,
  which sets its setup check in place of the shift period's. Bounds on the two crossing directions
  alone, which the timer applied, did not pass sign-off's exceptions check (run record *Shift mode
  with scan_en timed*).
* ``make equiv-faults`` plants its faults by instance name in the placed netlist of release 1.4, so
  a new synthesis needs new names.
* Release 1.3 changes Metal4 and Via3. Three nets that it must route again ran partly on Metal4:
  ``tap_power[31]``, whose net and only copy both use it, ``post_floor[5]``, and the only ``clk``
  leaves with room near the change. Metal5 and above are unchanged.
* The change's set term is the block's worst setup path in 1.3 (+0.485 ns). Its slowest net, the
  noise-tap compare ``u_finder/_3854_``, has a 1.22 ns slew with 3.3 ns of slack, and no spare
  ``buf4`` was taken.
* The bench of 1.3, which mainline now holds, leaves bit 6 unchecked inside a search that may set
  it (274 reads in its run). Its one-cycle set-against-clear probe rests on the bridge's fixed
  timing, and the mid-search core reset is seen only from the ports. At the 150 MHz grade's clock
  the probe fails ``floor_clear`` (``make bench-150``, commit 3678130). Mainline's bench has since
  fixed both: its probe takes each transfer's cycle from the edges it sees, and it checks bit 6 on
  every read inside a search in the exact cycle of each setting compare, at both clocks (run
  record *Bench at the 150 MHz clock*).
* Without the list of spares taken, the spare target cannot tell a used spare from a free one, and
  the hand-off constraints check passes a listed flop that is lost. The final report's spare check
  catches both.
* Metal density is not checked by sign-off, and the block has fill cells but no metal or Activ
  fill, which is left to the chip's top-level fill. The kit's density deck on the GDS of 1.0
  reports the minimum-density rules of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, globally
  and in 800 um windows, and no maximum-density rule (run record *Release 1.0*). On the GDS of 1.1,
  1.2 and 1.3 it reports the same rules with the same counts (run records *Release 1.1*, *Release
  1.2* and *Release 1.3*).
* The derivative's placed-design check holds each pin group to its edge and span, but not the
  split of the notch pins between its two edges, the layer of each edge or the pitch within a row
  (the same holds for mainline's). The pin table of the integration notes shows them as built.
* The derivative's clock trunk from the west edge is about 2 mm long and buffered by the tree
  builder alone (two ``sg13g2_buf_16`` about 1 mm apart). It costs 0.19 ns of mean latency against
  mainline's at the slow corner (1.763 against 1.570 ns, of 2.25 ns), which the targets hold.
* The derivative's worst hold slack is +0.032 ns at an SRAM data input (``u_cir3``'s ``A_DIN[23]``
  at the fast corner), against mainline's +0.047 ns.
* The derivative has no earlier release, so ``make abstract-check`` compares only mainline's
  abstract with the released one. A later release of the derivative must compare its abstract
  with 1.6's.
* The derivative's two Liberty grades differ only in their library names: the models' arcs do not
  depend on the period. Both are handed over so that each grade's chip reads its own.
* Two builds of the derivative's GDS from the same DEF differ only in the dates of the library
  and of each cell (a record-by-record comparison with those dates masked found the 5,523,534
  records equal), so the GDS is not among the rebuilt views, as for mainline.
* Our own proof of the derivative's routed netlist against the RTL (``make LAYOUT=nw
  final-equiv``, 1,564 of 1,564 compare points, EQUIVALENT, exit 0, run record *Release 1.6*) ran
  after the release run on a build of the same final DEF, outside CI and sign-off, as mainline's.

Release 1.7 added these, for the cost-down chip:

* Its 96 read data registers of the 512-word SRAMs are clocked 1.4 to 1.7 ns after their macros,
  behind a delay cell each, and lie outside the skew budget, which the read window holds for them
  instead. With them the skew is 0.70 ns at the slow corner.
* A hook of its layout (``flow/cir512/reset_bypass.tcl``) moves a redundant ``rst_n`` input that
  synthesis built past the scan bypass onto the bypass mux's output, the same function, which
  sign-off's crossing search had found reaching seven ``hclk`` registers. It matches that one
  shape. Another netlist could build the logic otherwise, and the crossings check would then fail
  again (run record *Routed layout of the cost-down chip*).
* No bench case has the drift corrector's reads refused by an unload of the next frame, of the
  reference antenna or its pair (review finding C6). The rule is stated and the finder's case is
  checked.
* The chip's mutants and coverage were run under its configuration (30 of 30 and 18 of 20, 100% of
  lines and 99.4% of branches, with the clock gate checks as second bench) but are not in CI, which
  runs mainline's. The same two mutants survive as in mainline.
* Its floorplan, pin, grid and outline hooks in ``flow/cir512`` repeat much of mainline's, as the
  derivative's in ``flow/nw`` do, so that mainline's scripts and stamps stay as released.
* Its extra DRC rules run under the 150 MHz configuration alone, both configurations judging the
  same GDS, and a release leaves them out, as for the other layouts.
* The chip's 512-word SRAMs lie 1.400 to 1.679 ns ahead of their read registers at the slow
  corner, 0.121 ns inside the window's lower bound of -1.8 ns at worst (``make LAYOUT=cir512
  targets`` in the release run).
* The trial of the north-west derivative (run record *Trial of the derivative layout*) gives its
  unit tables as timed at 6.667 ns, but ``make grade-paths`` without ``CLK_PERIOD_NS`` times at
  7.518 ns, and those tables equal a run at 7.518 ns. The record is left as it was.
* The lock check fails at every release commit before 1.7, which lacks the cost-down chip's limits.
