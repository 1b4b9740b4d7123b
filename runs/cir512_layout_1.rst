Routed layout of the cost-down chip
===================================

The cost-down chip is the trial's layout (run record *Trial of the cost-down chip's layout*),
routed in detail and signed off at both clocks. It is built once at 6.667 ns and judged by
``signoff/lory_aoa_cir512_150.toml`` and ``signoff/lory_aoa_cir512.toml``, as mainline's and the
north-west derivative's layouts are. We changed one thing after the first whole runs: a redundant
``rst_n`` input that synthesis left behind the scan bypass, which sign-off's crossing search
found. The final DEF of commit e8bc4f9 has SHA-256 ``166a6d0b38893f4a``, and a second build from
an empty flow folder gave the same DEF and the same picture (``runs/lory_aoa_cir512.png``).

All runs used 4 threads. Mainline's and the derivative's layouts, rebuilt in the same build
after the shared hand-off rules changed, kept their final DEFs (``7b6c70763cbdacb6`` and
``909884912b7d03e6``), and their 11 and 13 hand-off views equal ``handoff/lory_aoa_1.6*`` and
``handoff/lory_aoa_nw_1.6*`` byte for byte.

Routing
-------

``make LAYOUT=cir512 flow-final`` ran detailed routing, the final report, the GDS merge and the
picture. Global routing ended with no overflow on any layer. On the final layout the router's
markers fell from 290 in its first pass to 0 in its sixth, and antenna repair put in one diode::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-9401] Inserted 0 jumpers over 0 nets, which are routed again, and 1 diodes.
    [INFO FLW-0992] Detailed routing markers: 0
    [INFO ANT-0002] Found 0 net violations.

The flow's final report on extracted parasitics, under the flow's SDC at 6.667 ns:

========================  ======================  ======================
Figure                    First layout (b0627b6)  Final layout (cf86cd2)
========================  ======================  ======================
Setup, slow corner        +0.379 ns               +0.293 ns
Hold, fast corner         +0.083 ns               +0.089 ns
Router markers, antennas  0, 0                    0, 0
========================  ======================  ======================

The worst setup path of the flow's report is a crossing bound from ``scan_mode`` into
``u_ahb``, which the functional constraints do not time. Under ``constraints/func.sdc``
sign-off reads +0.498 ns (below).

A redundant ``rst_n`` term
--------------------------

The first whole runs, on commit 12a14ff, passed 30 checks under each configuration and failed
crossings:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 290 s
           fail unlisted/func: 7 crossings with no [[crossing]] entry: rst_n (asynchronous) to
           u_ahb.u_acknowledge_sync.stage (hclk).
   SIGNOFF FAIL lory_aoa_cir512_150 (not signed off): 30 passed; failed: crossings

Synthesis built one gate of ``u_ahb``'s ``core_ready`` logic as ``!((second & rst_n) | mux)``,
where the scan bypass mux gives ``rst_n`` when ``scan_mode`` is 1 and the synchronizer's second
stage otherwise. The AND term never changes the output, because the mux is 1 wherever the term
is, but it carries ``rst_n`` past the mux that ``scan_mode``'s case analysis closes. The search
then found ``rst_n`` reaching ``u_ahb``'s state, response, request and acknowledge registers on
``hclk`` in func mode. Mainline's netlist builds this logic with other gates and has no such
path.

We did not list these as crossings, because the design has none there. The new hook
``flow/cir512/reset_bypass.tcl`` runs after the floorplan and moves each such AND input from
``rst_n`` to the mux's output, where the gate computes ``!mux``, the same function. It acts only
where the mux has ``rst_n`` on A1 and the AND's other input on A0::

    [INFO FLW-1021] u_ahb\/_275_/A2 moved from rst_n to u_ahb\/_064_, the output of bypass mux u_ahb\/_274_
    [INFO FLW-1022] Redundant rst_n terms behind the scan bypass moved onto the mux: 1

The layout was then built again from the floorplan. Crossings passed 10 of 10 under both
configurations, and the proofs below hold the routed netlist equal to the RTL and to the
synthesized netlist.

Sign-off at both clocks
-----------------------

``signoff run signoff/lory_aoa_cir512_150.toml -j 4 --record --out
build/signoff/lory_aoa_cir512_150`` and the same for ``signoff/lory_aoa_cir512.toml``, side by
side on commit e8bc4f9, gave SIGNOFF PASS under both, with nothing pending:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  crossings    10 of 10 items passed, 283 s
   PASS  clocks       16 of 16 items passed, 475 s
   PASS  drc          3 of 3 items passed, 1092 s
   PASS  faults       12 of 12 items passed, 154 s
           note: 2 faults are planted only at a release
   SIGNOFF PASS lory_aoa_cir512_150: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS lory_aoa_cir512: 31 passed; not applicable: frozen, levels, record

The runs wrote the rows of ``lory_aoa_cir512`` and ``lory_aoa_cir512_150`` in
``runs/signoff.csv``. The kit's extra DRC rules ran once, in the 150 MHz run (862 KLayout rules,
0 markers). The 133 MHz configuration sets ``[decks] extra_rules = false``, since it judges the
same GDS, and ran the 590 main rules with 0 markers. A release leaves the extra rules out of
both. The twelve faults planted outside a release were caught under each configuration, among
them the four of the routed layout: ``routed_cell_in_notch``, ``floorplan_too_wide``,
``abstract_without_pin`` and ``cut_scan_chain``. The last is planted only at a release, so we
planted it by hand once: ``make LAYOUT=cir512 scan-sim-final`` on the cut netlist printed
``SCAN SHIFT FAILED: 1 of 9 chains``.

Figures of these runs beside mainline's (run records *Release 1.5* and *Release 1.6*), with
setup at the slow corner and hold at the fast corner:

=========================================  ================  ================  ================  ================
Figure                                     Cost-down,        Mainline,         Cost-down,        Mainline,
                                           150 MHz           150 MHz           133 MHz           133 MHz
=========================================  ================  ================  ================  ================
Setup, ``func``                            +0.498 ns         +0.213 ns         +1.349 ns         +1.064 ns
Hold, ``func`` and ``shift``               +0.074 ns         +0.047 ns         +0.074 ns         +0.047 ns
Setup, ``shift``                           +1.915 ns         +2.021 ns         +2.766 ns         +2.872 ns
Power on the workload, typical corner      22.40 mW          23.00 mW          20.08 mW          20.61 mW
Static IR drop, worst rail                 0.040%            0.067%            0.036%            0.060%
                                           (0.481 mV)                          (0.428 mV)
Clock slew at the register pins, typical   58.7 ps           63.9 ps           same              same
DRC, LVS, antennas, router markers         0, clean, 0, 0    0, clean, 0, 0    same              same
=========================================  ================  ================  ================  ================

==============================================  ======================  ======================
Figure (both clocks)                            Cost-down chip          Mainline
==============================================  ======================  ======================
Synthesized cells                               35,163                  35,878
Placed cells (no fill, tap or decap)            41,611                  not recorded
Standard-cell area                              661,064 um2             691,410 um2
Die area                                        2,423,356 um2           2,589,221 um2
Core area                                       2,355,512 um2           2,519,090 um2
Cells and SRAMs over the L, routed              57.33%                  58.19%
Wire length                                     1,976,753 um            2,242,020 um
==============================================  ======================  ======================

The routed utilization comes from ``make LAYOUT=cir512 targets TARGETS_ONLY="utilization
outline"``, which also passed the aspect ratio and the empty notch. Mainline's comes from its
targets (run record *Derivative layout*).

* The worst setup path at both clocks is a steering SRAM read, ``u_steer1/u_macro`` to
  ``read_data[45]``. Mainline's is in the search's products.
* The worst hold path is ``scan_in[0]`` to ``u_search/beam_q[26]``, in both modes.
* Shift setup is worst on ``rst_n`` to ``u_ahb/state[1]`` through the scan bypass.
* IR drop is worst on ``VSS`` at (190.7, 790.3) um and on ``VDD`` at (258.5, 778.7) um, both in
  the tap bank. The grid is the chip's own (``flow/cir512/pdn.tcl``),
  fed at 312 ``VDD`` and 288 ``VSS`` points where the chip's straps cross it
  (``make LAYOUT=cir512 power-sources``).

SRAM reads and clocks
---------------------

``make LAYOUT=cir512 grade-paths-routed`` timed ``func`` on the 150 MHz run's layout and
parasitics (``srams.txt``). Offsets are the macro's clock against its earliest and latest read
register:

=============  ====================  ====================  ==========  ==========  ===========
SRAM           Offset, slow          Offset, fast          Read        Read hold,  Input hold,
                                                           setup,      fast        fast
                                                           slow
=============  ====================  ====================  ==========  ==========  ===========
u_cir01        -1.404 to -1.408 ns   -0.596 to -0.598 ns   +0.652 ns   +1.597 ns   +0.193 ns
u_cir23        -1.674 to -1.679 ns   -0.705 to -0.709 ns   +0.901 ns   +1.479 ns   +0.179 ns
u_cir45        -1.400 to -1.441 ns   -0.579 to -0.596 ns   +0.655 ns   +1.600 ns   +0.140 ns
u_steer0       -0.437 to -0.484 ns   -0.171 to -0.193 ns   +0.504 ns   +1.644 ns   +0.090 ns
u_steer1       -0.434 to -0.488 ns   -0.167 to -0.192 ns   +0.498 ns   +1.644 ns   +0.101 ns
=============  ====================  ====================  ==========  ==========  ===========

Every 512-word macro is inside its window (-1.8 to -0.9 ns slow, -1.8 to 0.0 ns fast) and the
steering macros inside theirs (-1.0 to 0.0 ns). The rebuilt tree hangs ``u_cir01`` and
``u_cir23`` on ``clk`` and ``u_cir45`` on the root's net, each with one delay cell in front of
its read gate (``FLW-1009``), as in the trial.

Sign-off's clocks check passed 16 of 16. The port registers stand at most 0.073 ns from the mean
in func mode (limit 0.5 ns, slow corner) and 0.086 ns in shift mode, and the worst clock pin slew
at the typical corner is 58.7 ps, at ``u_regs/cfg_floor[2]`` (limit 150 ps). ``clk``'s mean
latency is 1.579 ns slow, 1.013 ns typical and 0.687 ns fast. Sign-off's clock skew, 0.703 ns at
the slow corner, counts the 96 read registers that the read delay clocks late on purpose. Mainline
reads 0.187 ns.

Equivalence
-----------

``make LAYOUT=cir512 final-equiv`` proved the routed netlist of e8bc4f9 equal to the chip's RTL
(``LORY_CIR512``): 1,090 of 1,090 compare points compared, 0 differences, verdict EQUIVALENT,
exit 0, in 42 s, with registers free, ``scan_en`` held at 0 and the five SRAMs compared at their
pins (``build/equiv_final_cir512``). Its report also notes that with hint data, which this run
did not use, one compare point would stay undecided. Sign-off's ``equiv`` (routed against
synthesized) and ``rtl`` checks passed, the latter with 110 of 15,691 compare points on random
cycles.

Hand-off views
--------------

``make LAYOUT=cir512 handoff`` wrote the GDS, abstract, netlist, SPEF, Liberty at both corners
for both grades and eight SDCs, named ``lory_aoa_cir512*``. Its timing sessions now read the
512x32 macro's Liberty. The hand-off SDCs give the same slack as the project's constraints on
the routed layout in all 48 figures, and the abstract has 266 signal pins for 266 ports. The
thirteen views are committed in ``handoff/`` under their built names, and ``[[rebuilt]]`` compares
them. ``make handoff-release RELEASE=N`` now copies them to ``lory_aoa_cir512_N*`` as well, and
``make signoff`` builds and judges all three layouts. Both were checked with ``make -n`` only,
where mainline's and the derivative's commands are unchanged. The chip's own checks that
``make signoff`` adds passed when run alone: ``make LAYOUT=cir512 xcheck floorplan-check
gate-checks`` (12 bench runs, 0 failing) and ``make LAYOUT=cir512 scan-check`` (9 chains).

Runs
----

=================================================================  ====================
Step (4 threads)                                                   Time
=================================================================  ====================
``make LAYOUT=cir512 flow-final``, from an empty flow folder       1 min 11 s
``make LAYOUT=cir512 handoff``                                     3 min 45 s
Whole sign-off runs at 150 and 133 MHz, side by side               24 min 18 s and
                                                                   16 min 49 s
Sign-off's crossings and timing groups alone, each configuration   2 min 14 s
``make LAYOUT=cir512 final-equiv``                                 42 s
``make LAYOUT=cir512 xcheck floorplan-check gate-checks``          40 s
=================================================================  ====================

Open
----

* The clock skew over all registers, 0.703 ns, is over the 0.267 ns of the targets. The
  specification now takes the budget over the registers other than the 96 read registers, and
  ``make targets`` for this chip was not run here beyond utilization and outline.
* The reset bypass hook mends one synthesized gate. A new netlist may build the same logic in
  another form, which the hook leaves alone and the crossing check would find again.
* Not run: ``make signoff`` and ``make handoff-release`` (``make -n`` only), a release run, and
  the kit's density rules.
