Trial of the cost-down chip's layout
====================================

The cost-down chip holds three 512-word CIR SRAMs in place of mainline's six (specification,
section *Cost-down derivative with 512-word CIR memories*). We synthesized it with
``make LAYOUT=cir512 synth``, placed it in its own outline, built the clock tree with its repair
and routed it globally at 6.667 ns, and judged it against mainline's release 1.5 layout, rebuilt
from mainline's netlist in the same build. The figures come from the scripts of commit e5b7d8c on
4 threads, and the first run's from commit e7a7a54. Detailed routing was not started.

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
Die area                           2,423,356 um2 (at most 2.5M)  2,589,221 um2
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
macro against its read registers at each level (``FLW-1004``, slow corner, against the earliest
read register):

=========  ======  ======  ======  ======  ======  ============
Macro      0       1       2       3       4       5 (``clk``)
=========  ======  ======  ======  ======  ======  ============
u_cir01    -0.383  -0.475  -0.538  -0.712  -0.791  -1.090
u_cir23    -0.392  -0.485  -0.641  -0.682  -0.892  -1.038
u_cir45    -0.346  -0.462  -0.486  -0.690  -0.865  -0.786
=========  ======  ======  ======  ======  ======  ============

No level puts a macro at the window's middle, -1.35 ns. Hung on the root buffer's output the
macros lead their read registers by 0.79 to 0.89 ns, and on ``clk`` by at most 1.09 ns, which
bounds what the tree's structure can give. The hook keeps each macro at the level that leads the
most and warns (``FLW-1005``): ``u_cir01`` and ``u_cir23`` on ``clk`` (level 5), ``u_cir45`` on
``clock_root_net`` (level 4). For ``u_cir45`` that is not the highest level, which the
specification names: on ``clk`` its branch runs 1,511 um and leads by 0.08 ns less.

The first run (commit e7a7a54) drove each branch with one ``sg13g2_buf_16``. ``u_cir45``'s
branch, 971 um, then had 0.348 ns of slew at the macro's clock pin at the typical corner, over
the 150 ps that sign-off allows. Branches over 500 um are now cut by ``sg13g2_buf_16``
repeaters, one on each of the three, which gives 0.034, 0.037 and 0.102 ns and costs up to
0.09 ns of lead.

The specification leaves it to the trial whether to delay the read registers' branch alone, in
front of the read gate, where the tree falls short. We tried it: each read gate gets the shortest
``sg13g2_dlygate4sd*`` cell that brings its macro to the middle (``FLW-1009``), a ``sd2`` for
``u_cir01`` and a ``sd3`` for the others. Offsets from the latest to the earliest read register,
at the slow and the fast corner:

=================  ========================  ========================  ========================
Run                u_cir01                   u_cir23                   u_cir45
=================  ========================  ========================  ========================
First run, one     -1.160 .. -1.159,         -1.184 .. -1.135,         -0.892 .. -0.838,
buffer             -0.536 .. -0.535          -0.525 .. -0.503          -0.333 .. -0.310
Repeaters          -1.067 .. -1.066,         -1.092 .. -1.043,         -0.864 .. -0.824,
                   -0.504 .. -0.503          -0.494 .. -0.472          -0.360 .. -0.342
Repeaters and      -1.364 .. -1.363,         -1.675 .. -1.627,         -1.451 .. -1.403,
read delay         -0.630 .. -0.629          -0.744 .. -0.723          -0.617 .. -0.597
=================  ========================  ========================  ========================

These are the session on the global routes (``make LAYOUT=cir512 grade-paths-grt``,
``srams.txt``). The window is -1.8 to -0.9 ns at the slow corner and -1.8 to 0.0 ns at the fast
one. Without the delay ``u_cir45`` misses the slow window's upper bound by 0.06 to 0.08 ns. With
it every macro is inside both windows and at or past the middle. The flow's own estimate after the
tree's repair (``FLW-1007``) reads -1.41, -1.64 and -1.44 ns against the earliest read register
at the slow corner. The tree tables' session, which reads the DEF and estimates wires from
placement, puts ``u_cir23`` at -1.84 to -1.88 ns, so the estimates of these branches differ by up
to 0.2 ns. The steering SRAMs lead their read registers by 0.39 to 0.43 ns (window -1.0 to 0.0).

We keep the delay (``SRAM_READ_DELAY``, on in ``flow/cir512/config.mk``). Its cost is clock
skew: the 96 read registers now arrive up to 0.55 ns after the rest. On the global routes ``clk``
reaches its 4,821 registers at the slow corner in 1.471 to 2.147 ns (skew 0.677 ns), and the
4,725 other than the read registers in 1.471 to 1.601 ns (0.130 ns); mainline's reach 1.472 to
1.678 ns (0.207 ns). The skew budget of the targets, 4% of the period or 0.267 ns, holds only
without the read registers. On the global routes the read registers' paths onward keep +1.20 ns
of setup, and the read gates' enables +0.16 ns of hold at the fast corner (+0.42 ns without the
delay).

Worst paths by unit
-------------------

``make LAYOUT=cir512 grade-paths grade-paths-grt CLK_PERIOD_NS=6.667 GRADE_COMPARE=build/paths``
timed ``constraints/func.sdc`` at 6.667 ns with 5% derates: setup at the slow corner, ideal clocks
when placed, propagated after the tree, and the global routes' parasitics after global routing.
Mainline's tables came from the same targets without ``LAYOUT``. Setup slack in ns, with the
repeaters and the read delay:

======================  =======  =======  =======  =======  =======  =======
Group                   Placed            Tree              Global route
----------------------  ----------------  ----------------  ----------------
                        512      main     512      main     512      main
======================  =======  =======  =======  =======  =======  =======
Input stage             +2.516   +2.550   +2.056   +2.072   +2.068   +2.093
Sign history            +2.344   +2.413   +1.751   +2.691   +2.003   +2.741
Tap bank, accumulate    +0.531   +0.673   +1.004   +0.481   +1.011   +0.764
Unload                  +0.482   +0.631   +1.083   +0.392   +1.045   +0.353
Frame control           +0.650   +0.980   +1.229   +0.787   +1.337   +0.963
Memory access           +2.293   +1.939   +2.073   +1.800   +1.892   +1.943
First-path finder       +0.311   +0.612   +0.861   +0.474   +0.902   +0.601
Drift corrector         +0.364   +0.695   +0.798   +0.626   +0.630   +0.680
CORDIC                  +0.292   +0.583   +0.817   +0.305   +0.748   +0.302
Steering search         +0.123   +0.258   +0.796   +0.150   +0.685   +0.252
Record                  +1.412   +1.541   +1.244   +1.350   +1.196   +1.457
Register file           +1.776   +1.731   +1.743   +1.698   +1.785   +1.573
Bridge, clk half        +2.010   +1.919   +2.044   +2.121   +2.424   +2.253
AHB slave               +3.844   +5.316   +4.067   +5.243   +4.095   +5.276
Reset synchronizer      +5.519   +5.437   +5.008   +5.258   +5.058   +5.409
SRAM read               -0.723   +0.193   +0.673   +0.525   +0.620   +0.606
SRAM write              +4.914   +4.679   +3.501   +4.258   +3.962   +4.527
Clock gate enables      +2.459   +2.672   +1.679   +1.527   +1.661   +1.864
Inputs rx, seg          +2.952   +3.040   +2.709   +2.724   +2.707   +2.751
Inputs sts              +2.516   +2.550   +2.056   +2.072   +2.068   +2.093
Input aoa_ready         +1.412   +1.541   +1.244   +1.350   +1.196   +1.457
Inputs ahb, hresetn     +4.971   +5.538   +4.109   +4.333   +4.554   +4.785
Input rst_n             +3.844   +5.436   +4.067   +5.243   +4.095   +5.399
Inputs scan_in          +2.301   +2.236   +2.180   +2.176   +2.667   +2.451
Outputs aoa             +1.833   +1.380   +1.828   +1.499   +1.802   +1.407
Outputs scan_out        +1.785   +2.202   +2.079   +2.115   +2.457   +2.212
Reset recovery          +2.099   +2.769   +3.034   +3.013   +2.891   +3.046
Whole design            -0.723   +0.193   +0.673   +0.150   +0.620   +0.252
======================  =======  =======  =======  =======  =======  =======

Placed, every 512-word read misses by 0.63 to 0.72 ns with the macro and its registers clocked
together, as the specification's -0.651 ns foretold. After global routing the chip's worst path is
``u_cir01``'s read at +0.620 ns, against mainline's steering search at +0.252 ns. The first run
ended at +0.054 ns (``u_cir45``'s read) and the run with repeaters alone at +0.093 ns (the same
read). Every group keeps at least +0.6 ns. The SRAM writes lose 0.57 ns against mainline's,
because the 512-word macros are clocked earlier, and keep 3.96 ns. The sign history (from
``beat_start``), the AHB slave and ``rst_n`` lose 0.7 to 1.3 ns and keep over 2.0 ns.

=================  =================  =================  ==================  ====================
SRAM (global       Read setup,        Read setup,        Read hold,          Input hold,
route)             slow               fast               fast                fast
=================  =================  =================  ==================  ====================
u_cir01            +0.620             +4.413             +1.564              +0.231
u_cir23            +0.776             +4.463             +1.444              +0.229
u_cir45            +0.643             +4.372             +1.595              +0.180
u_steer0, 1        +0.652, +0.661     +4.320, +4.328     +1.661, +1.658      +0.100, +0.103
=================  =================  =================  ==================  ====================

Hold in the same sessions at the fast corner: -0.021 ns after the tree (mainline -0.010) and
+0.101 ns after global routing (mainline +0.100). The flow's own reports (flow SDC) read
+0.084 ns setup and +0.101 ns hold after the tree, +0.360 and +0.102 ns after global routing;
mainline's +0.147 / +0.100 and +0.255 / +0.100 ns.

Global route
------------

================================================  ==============================  ===============================
Figure (``5_1_grt.log``)                          Cost-down chip                  Mainline
================================================  ==============================  ===============================
Final overflow                                    0 on every layer                0 on every layer
Usage Metal2 / Metal3 / Metal4 / Metal5           37.0 / 31.7 / 26.6 / 17.1%      37.7 / 32.9 / 29.0 / 20.6%
Tightest area                                     (460.8, 345.6) um, 88%          (748.8, 158.4) um, 92%
Wire length                                       2,629,387 um                    2,980,369 um
================================================  ==============================  ===============================

Runs
----

=============================================================  =========
Make targets (4 threads)                                       Time
=============================================================  =========
``make LAYOUT=cir512 synth``                                   9 s
``make LAYOUT=cir512 flow-place``, from an empty flow folder    29 s
``make LAYOUT=cir512 flow-cts``                                20 s
``make LAYOUT=cir512 flow-grt``                                6 s
``make LAYOUT=cir512 grade-paths``, ``grade-paths-grt``        42 s, 2 s
``make LAYOUT=cir512 floorplan-check``, ``scan-check-placed``  3 s, 1 s
``make LAYOUT=cir512 early``                                   29 s
``signoff run signoff/lory_aoa_cir512.toml --only faults``     157 s
``make synth flow-place flow-cts flow-grt`` (mainline)         55 s
=============================================================  =========

Two builds of the chip from an empty flow folder gave the same floorplan, placed and tree DEFs
and the same placed picture (``runs/lory_aoa_cir512_placed.png``).

Open
----

* The read delay puts the clock skew over the 96 read registers at 0.68 ns at the slow corner,
  against the targets' 0.267 ns. The specification must either leave the read registers out of
  the skew budget or choose another way.
* ``u_cir45`` hangs on the root's net, not on ``clk``, the highest level, because ``clk`` leads by
  less there. The specification names the highest level.
* The estimates of the long SRAM branches differ by 0.2 to 0.3 ns between the placement estimates
  of the two timers and the global routes'. Extracted parasitics will tell.
* A trial, not committed, put each macro's buffer midway between its tree pin and the macro. It
  moved ``u_cir45`` to -1.10 ns but put that wire on ``clk``, raising the registers' mean latency
  by 0.20 ns, and the flow's worst setup after the tree fell to +0.014 ns (a bounded crossing into
  ``u_ahb``).
* Not run: detailed routing, sign-off beyond ``early`` and the fault group, ``make targets``, the
  hand-off views, sign-off's IR drop on the chip's own grid and the placed netlist's equivalence
  proof.
