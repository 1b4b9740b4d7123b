Trial of the cost-down chip's layout
====================================

The cost-down chip holds three 512-word CIR SRAMs in place of mainline's six (specification,
section *Cost-down derivative with 512-word CIR memories*). We synthesized it with
``make LAYOUT=cir512 synth``, placed it in its own outline, built the clock tree with its repair
and routed it globally at 6.667 ns, and judged it against mainline's release 1.5 layout, rebuilt
from mainline's netlist in the same build. Both come from the scripts of commit e7a7a54 on 4
threads. Detailed routing was not started.

Outline and floorplan
---------------------

The outline hook measured the netlist after the scan swap and gave the derived size, which
``flow/cir512/outline.tcl`` now fixes as the die::

    [INFO FLW-0901] Cells 600895 um2, macros 380859 um2, die 1842.24 x 1315.44 um
                    (1842.24 x 1315.44 um at 54 %), notch from (921.12, 657.72)

=================================  ============================  ============================
Figure                             Cost-down chip                Mainline
=================================  ============================  ============================
Die                                1842.24 x 1315.44 um (1.400)  1902.72 x 1360.80 um (1.398)
Die area                           2,423,356 um2 (limit 2.5e6)   2,589,221 um2
Core                               (10.08, 11.34) to             (10.08, 11.34) to
                                   (1832.16, 1304.10) um         (1892.64, 1349.46) um
Cells and SRAMs over the L, start  54.2%                         54.7%
Same, placed with repair           56.2% (1,020,778 um2)         57.0% (1,107,531 um2)
=================================  ============================  ============================

The specification expected about 1,851 x 1,323 um from 610,000 um2 of cells. The netlist has
600,895 um2, so the die came out 9 um narrower and 8 um lower.

=============  ====  =====  ============================================
Macro          Turn  Pins   Place (um)
=============  ====  =====  ============================================
``u_cir01``    R0    south  (10.08, 1111.32) to (426.72, 1302.66)
``u_cir23``    R0    south  (446.88, 1111.32) to (863.52, 1302.66)
``u_cir45``    R0    south  (1415.52, 453.60) to (1832.16, 644.94)
``u_steer0``   MX    north  (10.08, 11.34) to (606.56, 130.12)
``u_steer1``   MX    north  (1235.52, 11.34) to (1832.00, 130.12)
=============  ====  =====  ============================================

The north macros' tops and ``u_cir45``'s top stand 1.44 um below the core's top and the notch's
keep-out, where the row grid puts them. ``u_cir45`` stands 323.48 um above ``u_steer1``, which
leaves 243.48 um of rows between their two 40 um channels, too wide for a soft blockage.

==========================  ================  ================================================
Pins                        Edge, layer       Pin centres (um)
==========================  ================  ================================================
39 beats, signs, markers    notch south, M2   x = 931.20 to 1161.12, 10.08 to 240.00 from the
                                              corner
39 beats, signs, markers    notch west, M3    y = 667.80 to 897.54, 10.08 to 239.82 from the
                                              corner
164 AHB and record          south, M2         x = 636.48 to 1205.76
24 clock, reset, scan       west, M3          y = 592.62 to 722.82
==========================  ================  ================================================

``make LAYOUT=cir512 floorplan-check`` passes its 44 checks. Its three planted faults (a cell in
the notch, ``u_cir45`` moved 100 um west, ``scan_in[0]`` moved to the east edge) each fail it,
in ``signoff run signoff/lory_aoa_cir512.toml --only faults`` (8 of 8 faults caught).
``make LAYOUT=cir512 scan-check-placed`` passes (nine chains, 4,900 flops), and ``make
LAYOUT=cir512 early`` gives PASS on lock, constrained, exceptions and sdc.

SRAM clocks
-----------

The root buffer stands at the bank's centre, (341.8, 699.3) um, with 1,006 loads. The hook hangs
each 512-word macro's buffer on its read gate's net and then on each net above it, and times the
macro against its read registers at each level (``FLW-1004``, slow corner, from the earliest to
the latest read register):

=========  ======  ======  ======  ======  ======  ============
Macro      0       1       2       3       4       5 (``clk``)
=========  ======  ======  ======  ======  ======  ============
u_cir01    -0.387  -0.479  -0.616  -0.792  -0.893  -1.179
u_cir23    -0.440  -0.533  -0.690  -0.813  -1.018  -1.162
u_cir45    -0.394  -0.509  -0.609  -0.815  -0.945  -0.907
=========  ======  ======  ======  ======  ======  ============

No level puts a macro at the window's middle, -1.35 ns. Hung on the root buffer's output the
macros lead their read registers by 0.89 to 1.02 ns, and on ``clk`` by at most 1.18 ns, which
bounds what the tree's structure can give. The hook therefore keeps each macro at its earliest level and warns (``FLW-1005``):
``u_cir01`` and ``u_cir23`` on ``clk`` (level 5), ``u_cir45`` on ``clock_root_net`` (level 4),
whose branch to the macro is 971 um long. Offsets from the latest to the earliest read register:

============  ===========================  ===========================  ================
Macro         After the tree's repair      Global route                 Window
              (slow / fast)                (slow / fast)
============  ===========================  ===========================  ================
u_cir01       -1.195 .. -1.193 /           -1.160 .. -1.159 /           -1.8 to -0.9
              -0.570 .. -0.568             -0.536 .. -0.535
u_cir23       -1.179 .. -1.130 /           -1.184 .. -1.135 /           -1.8 to -0.9
              -0.519 .. -0.497             -0.525 .. -0.503
u_cir45       -0.946 .. -0.899 /           -0.892 .. -0.838 /           -1.8 to -0.9
              -0.378 .. -0.358             -0.333 .. -0.310
u_steer0, 1   -0.384, -0.383 (slow, from   -0.434 .. -0.387 (slow)      -1.0 to 0.0
              the earliest)
============  ===========================  ===========================  ================

The first column is the flow's own figure (``FLW-1007``), the second the session on the global
routes (``make LAYOUT=cir512 grade-paths-grt``, ``srams.txt``). The tree tables' session, which
reads the DEF and estimates wires from placement, puts ``u_cir01`` at -1.49 ns, so the estimates
of these long branches differ by up to 0.3 ns.

At the slow corner ``u_cir01`` and ``u_cir23`` lie in the window and ``u_cir45`` is 0.06 ns
short of its upper bound after global routing. At the fast corner every offset is about 0.45 of
the slow one, so none of the three reaches -0.9 ns. A branch at the window's upper bound at the
fast corner would lie near -2.0 ns at the slow one, so the window cannot hold at both corners as
written. Read setup at the fast corner has over 4.0 ns in hand.

Clock tree at the slow corner: ``clk`` latency 1.562 to 1.649 ns (mean 1.597, skew 0.087 ns),
port registers 0.026 ns off the mean; mainline 1.552 to 1.753 ns (mean 1.592, skew 0.201 ns).

Worst paths by unit
-------------------

``make LAYOUT=cir512 grade-paths grade-paths-grt CLK_PERIOD_NS=6.667 GRADE_COMPARE=build/paths``
timed ``constraints/func.sdc`` at 6.667 ns with 5% derates: setup at the slow corner, ideal clocks
when placed, propagated after the tree, and the global routes' parasitics after global routing.
Mainline's tables came from the same targets without ``LAYOUT``. Setup slack in ns:

======================  =======  =======  =======  =======  =======  =======
Group                   Placed            Tree              Global route
----------------------  ----------------  ----------------  ----------------
                        512      main     512      main     512      main
======================  =======  =======  =======  =======  =======  =======
Input stage             +2.516   +2.550   +2.067   +2.072   +2.080   +2.093
Sign history            +2.344   +2.413   +2.481   +2.691   +2.764   +2.741
Tap bank, accumulate    +0.531   +0.673   +0.859   +0.481   +0.761   +0.764
Unload                  +0.482   +0.631   +0.636   +0.392   +0.714   +0.353
Frame control           +0.650   +0.980   +0.561   +0.787   +0.665   +0.963
Memory access           +2.293   +1.939   +2.100   +1.800   +1.962   +1.943
First-path finder       +0.311   +0.612   +0.423   +0.474   +0.623   +0.601
Drift corrector         +0.364   +0.695   +0.538   +0.626   +0.627   +0.680
CORDIC                  +0.292   +0.583   +0.472   +0.305   +0.456   +0.302
Steering search         +0.123   +0.258   +0.336   +0.150   +0.405   +0.252
Record                  +1.412   +1.541   +1.438   +1.350   +1.513   +1.457
Register file           +1.776   +1.731   +1.528   +1.698   +1.791   +1.573
Bridge, clk half        +2.010   +1.919   +1.936   +2.121   +2.264   +2.253
AHB slave               +3.844   +5.316   +4.112   +5.243   +4.319   +5.276
Reset synchronizer      +5.519   +5.437   +5.387   +5.258   +5.438   +5.409
SRAM read               -0.723   +0.193   +0.291   +0.525   +0.054   +0.606
SRAM write              +4.914   +4.679   +3.474   +4.258   +3.824   +4.527
Clock gate enables      +2.459   +2.672   +1.699   +1.527   +1.728   +1.864
Inputs rx, seg          +2.952   +3.040   +2.727   +2.724   +2.724   +2.751
Inputs sts              +2.516   +2.550   +2.067   +2.072   +2.080   +2.093
Input aoa_ready         +1.412   +1.541   +1.438   +1.350   +1.513   +1.457
Inputs ahb, hresetn     +4.971   +5.538   +4.070   +4.333   +4.572   +4.785
Input rst_n             +3.844   +5.436   +4.112   +5.243   +4.319   +5.399
Inputs scan_in          +2.301   +2.236   +2.203   +2.176   +2.651   +2.451
Outputs aoa             +1.833   +1.380   +1.810   +1.499   +1.784   +1.407
Outputs scan_out        +1.785   +2.202   +2.060   +2.115   +2.413   +2.212
Reset recovery          +2.099   +2.769   +2.411   +3.013   +2.814   +3.046
Whole design            -0.723   +0.193   +0.291   +0.150   +0.054   +0.252
======================  =======  =======  =======  =======  =======  =======

Placed, every 512-word read misses by 0.63 to 0.72 ns with the macro and its registers clocked
together, as the specification's -0.651 ns foretold. After global routing the worst path of the
chip is ``u_cir45``'s read, +0.054 ns, against mainline's steering search at +0.252 ns. Every
other group is within 0.30 ns of mainline's or better, but for three. The SRAM writes lose
0.70 ns, because the 512-word macros are clocked earlier, and keep 3.8 ns. The AHB slave and
``rst_n`` lose about 1 ns on their hclk and reset paths and keep over 4.3 ns.

=================  =================  =================  ==================  ====================
SRAM (global       Read setup,        Read setup,        Read hold,          Input hold,
route)             slow               fast               fast                fast
=================  =================  =================  ==================  ====================
u_cir01            +0.426             +4.326             +1.670              +0.263
u_cir23            +0.391             +4.292             +1.683              +0.263
u_cir45            +0.054             +4.049             +1.930              +0.106
u_steer0, 1        +0.652, +0.661     +4.320, +4.328     +1.661, +1.658      +0.100, +0.103
=================  =================  =================  ==================  ====================

Hold in the same sessions at the fast corner: -0.023 ns after the tree (mainline -0.010) and
+0.100 ns after global routing (mainline +0.100). The flow's own reports (flow SDC) read
+0.098 ns setup and +0.100 ns hold after the tree, +0.053 and +0.100 ns after global routing;
mainline's +0.147 / +0.100 and +0.255 / +0.100 ns.

Global route
------------

================================================  ==============================  ===============================
Figure (``5_1_grt.log``)                          Cost-down chip                  Mainline
================================================  ==============================  ===============================
Final overflow                                    0 on every layer                0 on every layer
Usage Metal2 / Metal3 / Metal4 / Metal5           36.8 / 30.3 / 26.5 / 17.9%      37.7 / 32.9 / 29.0 / 20.6%
Tightest area                                     (820.8, 532.8) um, 89%          (748.8, 158.4) um, 92%
Wire length                                       2,624,070 um                    2,980,369 um
================================================  ==============================  ===============================

Runs
----

=============================================================  =========
Make targets (4 threads)                                       Time
=============================================================  =========
``make LAYOUT=cir512 synth``                                   9 s
``make LAYOUT=cir512 flow-place``, from an empty flow folder    28 s
``make LAYOUT=cir512 flow-cts``                                19 s
``make LAYOUT=cir512 flow-grt``                                8 s
``make LAYOUT=cir512 grade-paths``, ``grade-paths-grt``        36 s, 2 s
``make LAYOUT=cir512 floorplan-check``, ``scan-check-placed``  3 s, 2 s
``make LAYOUT=cir512 early``                                   38 s
``signoff run signoff/lory_aoa_cir512.toml --only faults``     157 s
``make synth flow-place flow-cts flow-grt`` (mainline)         55 s
=============================================================  =========

A second build of the chip from an empty flow folder gave the same floorplan, placed and tree
DEFs and the same picture (``runs/lory_aoa_cir512_placed.png``).

Open
----

* None of the three 512-word macros reaches the window's middle from the tree's structure, and
  ``u_cir45`` misses the window's upper bound at the slow corner by 0.06 ns after global routing.
  Its read, +0.054 ns, is the chip's worst path.
* The window at the fast corner cannot be met by any branch (above). Which corner holds the upper
  bound is for the specification to settle.
* A trial, not committed, put each macro's buffer midway between its tree pin and the macro
  instead of at the tree pin. It moved ``u_cir45`` to -1.10 ns but put that wire on ``clk``,
  raising the registers' mean latency by 0.20 ns, and the flow's worst setup after the tree fell
  to +0.014 ns (a bounded crossing into ``u_ahb``).
* Not run: detailed routing, sign-off beyond ``early``, ``make targets``, the hand-off views and
  the placed netlist's equivalence proof.
