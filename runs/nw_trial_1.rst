Trial of the derivative layout
==============================

The derivative layout holds mainline's design in an L notched at the north-west (specification,
section *Derivative layout with the north-west notch*). We placed the synthesized netlist of
mainline's head at 6.667 ns in the derivative's floorplan, built the clock tree with its repair,
and judged it against mainline's release 1.5 layout, rebuilt from the same netlist in the same
session, before routing. Both layouts come from the scripts of commit 4ae01e3 on 8 threads.

What changed before the first run
---------------------------------

The plan mirrors mainline's macro places east for west, so that every distance of mainline's data
flow is kept, with ``u_cir4`` as high on the west edge as the notch's keep-out allows to free the
edge's lower part for the clock, reset and scan pins. A first draft put ``u_cir5`` 90 um east of
``u_cir4``. The floorplan then gives the gap a soft blockage (gaps of up to 200 um between facing
macros carry one), which would have covered the 118 um of ``u_cir4``'s pins that face ``u_cir5``
and pushed their registers away. ``u_cir5`` was moved to 201.4 um before any run, and the notch
pins to 10 to 180 um from the corner, so that the south row ends east of its halo. Nothing was
changed after the trial.

Placement and clock tree
------------------------

=====================================================  ======================  ======================
Figure (flow's own reports, flow SDC)                  Derivative              Mainline
=====================================================  ======================  ======================
Cells and SRAMs over the L, placed with repair         1,108,868 um2, 57.1%    1,107,531 um2, 57.0%
Tap accumulate setup, placed, slow corner              +0.776 ns               +0.672 ns
Worst setup after the tree, slow and fast corner       +0.219 ns, +2.112 ns    +0.147 ns, +2.114 ns
Worst hold after the tree, fast and slow corner        +0.100 ns, +0.238 ns    +0.100 ns, +0.157 ns
``clk`` latency at the registers, slow corner          1.790 to 1.969 ns       1.552 to 1.753 ns
                                                       (mean 1.834)            (mean 1.592)
``clk`` skew at the registers, slow / fast corner      0.179 / 0.120 ns        0.201 / 0.103 ns
Port registers off the mean, slow corner               0.037 ns                0.040 ns
SRAMs from their earliest own read register, slow      -0.421 to -0.365 ns     -0.461 to -0.370 ns
``hclk`` mean latency, slow corner                     0.659 ns                0.796 ns
=====================================================  ======================  ======================

The clock enters at (0.5, 175 to 224) um and the root buffer stands at the bank's centre,
(1368.0, 827.8) um, so the trunk is about 1.9 mm long against 0.8 mm in mainline (root at
(539.5, 842.9) um). That costs 0.24 ns of mean latency at the slow corner, inside the 2.25 ns
budget. Every SRAM hangs on its own buffer at its wrapper's read gate, 57 to 244 um from the
macro's clock pin, and lies inside the read window at both corners.

``make grade-paths`` timed both layouts under ``constraints/func.sdc`` with placement parasitics,
5% derates and the 225 ps setup uncertainty: setup at the slow corner, ideal clocks when placed
and propagated after the tree. ``make LAYOUT=nw grade-paths GRADE_COMPARE=build/paths`` wrote
the derivative's tables beside mainline's. Setup slack in ns:

======================  =======  =======  =======  =======
Group                   Placed   Placed   Tree     Tree
                        deriv.   main     deriv.   main
======================  =======  =======  =======  =======
Input stage             +3.376   +3.401   +2.859   +2.923
Tap accumulate          +1.627   +1.524   +1.642   +1.332
Unload                  +1.976   +1.482   +1.916   +1.243
Frame control           +1.962   +1.831   +2.023   +1.638
Memory access           +2.674   +2.790   +2.383   +2.651
First-path finder       +1.540   +1.463   +1.594   +1.325
Drift corrector         +1.439   +1.546   +1.554   +1.477
CORDIC                  +1.347   +1.434   +1.560   +1.156
Steering search         +1.184   +1.109   +1.563   +1.001
Register file           +2.365   +2.582   +2.289   +2.549
SRAM read               +1.096   +1.044   +1.523   +1.376
SRAM write              +5.576   +5.530   +5.205   +5.109
Clock gate enables      +3.538   +3.523   +2.302   +2.378
Inputs rx, seg (2.7)    +3.879   +3.891   +3.444   +3.575
Inputs sts (3.4)        +3.376   +3.401   +2.859   +2.923
Input aoa_ready (2.7)   +2.232   +2.392   +1.965   +2.201
Inputs scan_in (40%)    +2.738   +2.747   +2.485   +2.687
Outputs aoa (3.8)       +2.433   +2.231   +2.264   +2.350
Outputs scan_out (40%)  +2.092   +2.713   +2.225   +2.626
Whole design            +1.096   +1.044   +1.523   +1.001
======================  =======  =======  =======  =======

The derivative's worst path after the tree (a steering read) is 0.52 ns better than mainline's,
and after the tree every unit but memory access and the register file gains or stays within
0.1 ns. Those two lose about 0.26 ns, and ``aoa_ready`` 0.24 ns, with over 1.9 ns in hand; we did
not trace the cause. The functional port groups stay within 0.24 ns of mainline's. ``scan_out`` loses 0.62 ns
when placed and 0.40 ns after the tree, with 2.1 ns still in hand, because its pins moved from
mainline's west wing, next to the bank, to the west edge below the notch, about 1.5 mm from the
bank's chain ends.

Hold in the same tables at the fast corner, after the tree: the derivative's worst is -0.147 ns
(``u_bank/quarter_value[18]`` to ``u_unload/read_tap[1]``) against mainline's -0.010 ns, and the
unload, frame control, record and register file groups are between -0.058 and -0.023 ns. The
sessions time the functional SDC, whose hold uncertainty and derates are not those of the flow's
repair, and mainline's tables were negative too at this stage. The flow's own report after the
tree reads +0.100 ns at the fast corner for both. Hold is therefore judged after routing with
sign-off's parasitics (run record *Derivative layout*).

Global route
------------

================================================  ==============================  ===============================
Figure (``5_1_grt.log``)                          Derivative                      Mainline
================================================  ==============================  ===============================
Final overflow                                    0 on every layer                0 on every layer
Usage Metal2 / Metal3 / Metal4 / Metal5           36.8 / 34.6 / 26.9 / 20.4%      37.7 / 32.9 / 29.0 / 20.6%
Tightest area                                     (1353.6, 403.2) um, 96%         (748.8, 158.4) um, 92%
Wire length                                       2,947,865 um                    2,980,369 um
================================================  ==============================  ===============================

With no overflow and setup met with margin, the trial went on to detailed routing
(``make LAYOUT=nw flow-final``): 0 detailed routing violations, 0 antenna violations, and the
flow's final report reads +0.510 ns setup at the slow corner and +0.056 ns hold at the fast
corner (mainline: +0.255 ns and +0.062 ns). The placed and routed layouts are drawn in
``runs/lory_aoa_nw_placed.png`` and ``runs/lory_aoa_nw.png``. The bank fills the east wing
between the notch and ``u_cir0`` to ``u_cir2``, and the post-processing units the south part, as
the plan intends.

A second run of the derivative from scratch on 8 threads in another folder gave the same final
DEF (SHA-256 ``909884912b7d03e6``). The two GDS files differ only in the dates of the library and of
each cell: read record by record with those dates masked, their 5,523,534 records are equal.

=======================================================  ===============  ==========
Make targets                                             Folder           Time
=======================================================  ===============  ==========
``make LAYOUT=nw flow-place``                            build/nw         34 s
``make LAYOUT=nw flow-cts``                              build/nw         20 s
``make grade-paths``, ``make LAYOUT=nw grade-paths``     build/paths,     2 min
                                                         build/nw/paths
``make LAYOUT=nw flow-final``                            build/nw         47 s
=======================================================  ===============  ==========
