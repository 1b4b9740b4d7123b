Trial of the 150 MHz grade
==========================

The 150 MHz grade runs ``clk`` at 6.667 ns in ``func`` in the released outline, with the same
SRAMs, pins, scan and grid. We synthesized the RTL of mainline's head (release 1.3's function) and
placed it at 6.667 ns on the released floorplan, then built the clock tree with the flow's repair
to judge the port, gate and hold paths. The same runs at 7.518 ns, in folders of their own, give
the cost of the faster clock with nothing else changed. Nothing was routed.

Constraints for both grades
---------------------------

``constraints/func.sdc`` and ``constraints/flow.sdc`` take the period of ``clk`` from
``CLK_PERIOD_NS`` and fall back to 7.518 ns without it. The scan port budgets (40% of the
period), the crossing bounds, the ``rst_n`` bound and the ``hresetn`` bound (AHB budget plus one
period) follow it. ``constraints/shift.sdc`` reads the same variable for its crossing bounds only,
since they stay one functional period while the shift clocks run at 40 ns, so the grade's
sign-off configuration sets the variable in both modes. The hand-off SDC writer resolves the
setting from its own environment.

The 133 MHz results do not change:

* ``make synth`` (8 threads) wrote ``build/synth/lory_aoa.v`` with SHA-256
  ``8e287f4ca51ed965`` from the old constraints (commit 3678130, twice) and from the new ones.
  ``make synth GRADE=133``, which sets ``CLK_PERIOD_NS=7.518`` explicitly, gave the same file,
  and ``make flow-place`` without a grade gave the same placed DEF as ``GRADE=133``.
* ``signoff run signoff/lory_aoa.toml --early`` on the 7.518 ns placed DEF wrote byte-identical
  ``effective.sdc`` files for ``func`` and ``shift`` at all three corners with the old and the new
  constraints, and the same figures (30,109 timed endpoints, 12 exceptions, 337 excepted
  endpoints).
* OpenSTA's reading of ``func``, ``shift`` and ``flow`` on the netlist (``make constraints-read``)
  is the same line for line, and the hand-off SDC writer, given a stand-in list of reference
  pins, writes the same commands.

At 6.667 ns sign-off's own reading (``signoff run signoff/lory_aoa_150.toml --early`` on the
placed trial, 4 checks passed) has these values, where 7.518 ns gave 7.518, 3.0072, 17.518 and
23.518:

.. code-block:: text

   func:  create_clock -name clk -period 6.667000 [get_ports {clk}]
   func:  set_input_delay 2.666800 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[0]}]
   func:  set_max_delay 6.667 (clk to hclk, hclk to clk, rst_n), 16.667 (hresetn to clk)
   shift: set_max_delay 6.667 (clk to hclk, hclk to clk), 22.667 (rst_n to hclk, hresetn to clk)

The grade's design description differs from ``design.json`` in ``clk``'s period alone, which
``make grade-design-check`` holds (``scripts/check_grade_design.py``, commit 3678130). It passes on
the committed pair (61 keys) and failed on a copy with one bench setting changed (``FAIL grade
design: bench.seconds: 40 against 41``) and on ``design.json`` given as the grade's (both clock
figures at 7.518).

Every layout stamp and the synthesis settings hold the period where it is set, so a new period
redoes synthesis and the layout from the floorplan. A build without it keeps its stamps.

Runs
----

All runs are of commit 12da1d8 on 8 threads, from empty folders. The layout flow is seeded, and
a second run of each grade from scratch gave byte-identical netlists, placed DEFs and clocked
DEFs (SHA-256 ``c3129b7de8e93e91`` placed and ``f9ef3e03559d396b`` clocked at 6.667 ns,
``9f3631e752764140`` and ``6677dcafa3637613`` at 7.518 ns).

=======================================================  ===============  ===========================
Make targets                                             Folder           Time
=======================================================  ===============  ===========================
``make flow-place flow-cts GRADE=150``                   build/grade_150  synthesis to the tree and
``make grade-paths GRADE=150``                                            three timing sessions,
``GRADE_COMPARE=build/grade_133/paths``, then                             3 min 47 s
``make grade-paths GRADE=133``
``make flow-place flow-cts grade-paths GRADE=133``       build/grade_133  2 min 31 s
=======================================================  ===============  ===========================

The placed trial is drawn in ``runs/lory_aoa_150_placed.png``, written by the flow's picture step
(``make flow-place GRADE=150 PLACED_PICTURE=$PWD/runs/lory_aoa_150_placed.png``).

The flow's own reports time the flow's SDC, which leaves ``scan_en`` and ``scan_mode`` free so
that the shift paths get repair, with the router's timer:

=================================  =====================  =====================  =====================  =====================
Figure                             Placed, 6.667 ns       Placed, 7.518 ns       Tree, 6.667 ns         Tree, 7.518 ns
=================================  =====================  =====================  =====================  =====================
Worst setup, slow corner           -0.605                 +0.662                 -0.069                 +0.412
Total negative setup               -32.224                0                      -0.472                 0
Worst hold, fast corner            -0.654 (not repaired)  -0.661 (not repaired)  +0.100                 +0.100
Tap accumulate, setup              +0.810                 +1.448                 +0.718                 +1.121
Standard cells, utilization of L   648,881 um2, 56.0%     645,889 um2, 55.8%     673,365 um2, 57.3%     669,549 um2, 57.1%
=================================  =====================  =====================  =====================  =====================

Synthesis gave 35,815 cells (33,720 logic) and 542,236 um2 at 6.667 ns against 35,677 (33,657)
and 539,226 um2 at 7.518 ns. The worst placed path of the flow at 6.667 ns is ``scan_en`` into
the scan enable of ``u_cir2/read_data[29]`` (-0.605 ns), and the worst recovery path runs from
``scan_mode`` through the reset bypass to ``u_finder/threshold[8]`` (-0.397 ns). Both are
shift-mode paths that the flow's SDC times at the functional clock, and the
repair after the tree met them. Neither exists in sign-off's modes, where case analysis holds
``scan_en`` and ``scan_mode`` constant.

Cost of the faster clock
------------------------

``make grade-paths`` timed each layout in OpenROAD under ``constraints/func.sdc`` with placement
parasitics, 5% derates, the 225 ps setup uncertainty and reconvergence credit: setup at the slow
corner, hold at the fast corner. On the placed layout the clocks are ideal. After the tree they
are propagated and the port budgets count from the mean clock arrival, as at sign-off. A unit's
group is every register data pin and clock gate enable in it. Setup slack in ns:

======================  =======  =======  =======  =======  ==========
Group                   Placed   Placed   Tree     Tree     Lost at
                        6.667    7.518    6.667    7.518    the tree
======================  =======  =======  =======  =======  ==========
Input stage             +2.476   +3.324   +2.088   +2.945   0.857
Sign history            +2.331   +3.104   +2.214   +3.051   0.837
Tap bank                +0.811   +1.446   +0.664   +1.123   0.459
Tap accumulate          +0.811   +1.450   +0.710   +1.123   0.413
Unload                  +0.626   +1.471   +0.888   +1.456   0.568
Frame control           +1.156   +1.501   +0.787   +1.365   0.578
Memory access           +1.205   +2.367   +1.096   +2.114   1.018
First-path finder       +0.516   +1.145   +0.320   +0.811   0.491
Drift corrector         +0.633   +1.196   +0.429   +1.034   0.605
CORDIC                  +0.500   +1.052   +0.084   +0.661   0.577
Steering search         +0.433   +1.040   -0.028   +0.589   0.617
Record                  +1.605   +2.182   +1.509   +1.808   0.299
Register file           +0.650   +1.533   +0.151   +1.415   1.264
Bridge, ``clk`` half    +2.016   +2.994   +1.889   +2.687   0.798
AHB slave               +5.353   +5.467   +4.782   +5.786   1.004
Reset synchronizer      +5.352   +5.472   +4.780   +5.794   1.014
SRAM wrappers           +0.140   +0.786   -0.206   +0.416   0.622
SRAM read               +0.140   +0.786   -0.206   +0.416   0.622
SRAM write              +4.150   +4.973   +2.480   +2.821   0.341
Clock gate enables      +1.863   +2.771   +0.898   +2.124   1.226
Inputs rx, seg (2.7)    +2.977   +3.845   +2.773   +3.632   0.859
Inputs sts (3.4)        +2.476   +3.324   +2.088   +2.945   0.857
Input aoa_ready (2.7)   +1.605   +2.182   +1.509   +1.808   0.299
Inputs AHB (10.0)       +5.023   +5.848   +4.281   +4.863   0.582
Inputs scan_in (40%)    +1.773   +2.295   +1.684   +2.156   0.472
Outputs aoa (3.8)       +1.802   +2.509   +1.635   +2.491   0.856
Outputs AHB (10.0)      +8.545   +8.655   +8.490   +8.625   0.135
Outputs scan_out (40%)  +1.366   +1.874   +1.249   +1.816   0.567
Reset recovery          +1.946   +2.258   +2.575   +2.554   -0.021
Whole design            +0.140   +0.786   -0.206   +0.416   0.622
======================  =======  =======  =======  =======  ==========

The period is 0.851 ns shorter. A group that lost less has a new worst path or a port budget
that does not scale, and one that lost more had its path resized or its clock moved by the tree.
At the tree the trial at 7.518 ns reads +0.416 ns, against +0.485 ns signed off for release 1.3,
so these sessions are close to sign-off and a little pessimistic.

The worst path of each group at 6.667 ns after the tree (register names without the suffix that
synthesis adds), with its depth in cells after the launching register (buffers in parentheses)
and the stage with the largest delay:

======================  =======================================================  ========  =================================================
Group                   Start to end                                             Depth     Dominant stage: cell, delay, load, output slew
======================  =======================================================  ========  =================================================
Input stage             ``sts_sign[0]`` to ``u_input/beat_sign[0]``              2 (2)     hold buffer ``dlygate4sd1_1``, 0.25 ns, 4 fF,
                                                                                           0.03 ns
Sign history            ``u_input/beat_start`` to ``u_history/entry[28]``        13 (2)    ``u_history/_327_`` ``nor2_1``, 0.40 ns, 24 fF,
                                                                                           0.34 ns
Tap bank                ``u_history/entry[81]`` to                               22 (2)    ``buf_1``, 0.37 ns, 30 fF, 0.20 ns; 0.48 ns slew
                        ``u_bank/g_tap[19].u_tap/presum_q[9]``                             at the launching register
Tap accumulate          ``u_bank/g_tap[19].u_tap/presum_i[0]`` to                27 (1)    ``buf_2``, 0.30 ns, 38 fF, 0.14 ns
                        ``u_bank/g_tap[19].u_tap/accumulator_i[7]``
Unload                  ``u_unload/shift_needed[5]`` to                          23 (0)    ``u_unload/_0548_`` ``and3_1``, 0.36 ns, 24 fF,
                        ``u_unload/cir_write_data[14]``                                    0.17 ns
Frame control           ``u_frame/gap_count[0]`` to ``u_frame/post_shift[6]``    28 (2)    ``buf_1``, 0.32 ns, 34 fF, 0.23 ns
Memory access           ``u_drift/phase_b`` to ``u_mem/bridge_wait_low``         14 (0)    ``u_drift/_3568_`` ``a22oi_1``, 0.78 ns, 69 fF,
                                                                                           0.92 ns
First-path finder       ``u_finder/word_power_first`` to                         29 (0)    ``u_finder/_5397_`` ``a21oi_1``, 0.31 ns, 20 fF,
                        ``u_finder/tap_power[33]``                                         0.29 ns
Drift corrector         ``u_frame/post_mid_slot[1]`` to ``u_drift/product[31]``  28 (0)    ``u_drift/_4062_`` ``xor2_1``, 0.37 ns, 15 fF,
                                                                                           0.24 ns
CORDIC                  ``u_drift/state[3]`` to ``u_drift/u_cordic/y_reg[17]``   31 (0)    ``u_drift/_3304_`` ``or2_2``, 0.37 ns, 70 fF,
                                                                                           0.21 ns
Steering search         ``u_frame/post_beam_shift[0]`` to                        33 (1)    ``u_search/_13141_`` ``nor2b_1``, 0.35 ns, 22 fF,
                        ``u_search/beam_i[28]``                                            0.31 ns
Record                  ``aoa_ready`` to ``u_record/aoa_record[28]``             10 (4)    ``buf_1``, 0.31 ns, 33 fF, 0.21 ns
Register file           ``u_frame/post_noise_log2[0]`` to                        33 (1)    ``u_finder/_7582_`` ``nor2_1``, 0.41 ns, 34 fF,
                        ``u_regs/floor_rejected``                                          0.45 ns
Bridge, ``clk`` half    ``u_bridge/copy_address[3]`` to                          9 (1)     ``u_regs/_1083_`` ``nand4_1``, 1.06 ns, 63 fF,
                        ``u_bridge/bridge_read_data[1]``                                   1.15 ns
AHB slave               ``rst_n`` to ``u_ahb/u_core_reset/first`` (bound)        4 (4)     ``buf_1``, 0.66 ns, 131 fF, 0.83 ns
Reset synchronizer      ``rst_n`` to ``u_reset/first`` (bound)                   4 (4)     the same ``buf_1``
SRAM read, wrappers     ``u_steer0/u_macro`` to ``u_steer0/read_data[0]``        2 (0)     the macro: 5.76 ns from ``A_CLK`` (0.43 ns slew)
                                                                                           to ``A_DOUT``, clocked 0.50 ns after the register
SRAM write              ``u_steer1/mask_pin[0]`` to ``u_steer1/u_macro``         10 (10)   hold buffer ``dlygate4sd3_1``, 0.71 ns
Clock gate enables      ``u_search/pair_pipe[2]`` to ``u_search/u_gate``         11 (5)    ``u_search/_08153_`` ``inv_1``, 0.53 ns, 90 fF,
                                                                                           0.57 ns
Inputs rx, seg          ``rx_data[38]`` to ``u_input/beat_data[38]``             2 (2)     input ``buf_1``, 0.27 ns, 35 fF, 0.23 ns
Inputs scan_in          ``scan_in[2]`` to ``u_finder/threshold[10]``             1 (1)     ``buf_1``, 0.87 ns, 146 fF, 0.92 ns
Outputs aoa             ``u_record/aoa_valid`` to ``aoa_valid``                  1 (1)     output ``buf_1``, 0.32 ns, 27 fF, 0.18 ns
Outputs scan_out        ``u_finder/noise[6]`` to ``scan_out[1]``                 2 (2)     output ``buf_1``, 0.74 ns, 100 fF, 0.64 ns
Reset recovery          ``u_reset/third`` to                                     15 (12)   reset tree ``buf_1``, 0.32 ns, 40 fF, 0.26 ns
                        ``u_bank/g_tap[22].u_tap/accumulator_i[18]``
======================  =======================================================  ========  =================================================

Ports, SRAMs, gates and the tap path
------------------------------------

* Every port group meets its budget by 1.2 ns or more. The record outputs leave the block 2.642 ns
  (6.667 - 3.8 - 0.225), and ``aoa_valid`` takes 0.84 ns from its register's clock pin to the
  port. The budget counts from the mean clock arrival, so the 1.53 ns of ``clk`` latency at the
  registers cancels but for the port register's offset from the mean. Groups with a fixed budget
  lose about the whole change of period, the scan ports (40% of the period) about 60% of it, and
  the AHB outputs, timed on ``hclk`` alone, almost nothing.
* The SRAM read is the worst path at both clocks. The macro's access at the slow corner, with the
  5% derate, is 5.41 ns (256x32, ideal clock) to 5.81 ns (256x48 with a 0.63 ns clock slew and
  43 fF), out of 6.13 ns that the period leaves after uncertainty and the register's setup. At the tree ``u_steer0``'s clock pin
  hangs on a leaf 445 um away at 6.667 ns (376 um at 7.518 ns), and its clock arrives 0.50 ns after
  the read register's. On the placed layout ``u_cir4/read_data[31]`` sits so far from its pin that
  the read needs a buffer for 85 fF. The SRAM writes have 2.48 ns.
* The clock gate enables lost 1.23 ns, more than the period, because a gate's clock arrives early
  by the depth of its subtree. The worst is the search gate's enable, driven through an ``inv_1``
  with 90 fF.
* The tap accumulate path (one cycle, no exception) has +0.710 ns at the tree and +0.811 ns placed
  at 6.667 ns, from ``u_bank/g_tap[19].u_tap/presum_i[0]`` to ``accumulator_i[7]`` at 27 cells.
  The flow's own report gives +0.718 ns. The estimate of about +0.15 ns, scaled from 1.3's
  +1.005 ns, is pessimistic by about half a nanosecond.

The flow's clock report on the two trees, against the specification's clock budgets scaled to
each period (*Clock budgets*: 2%, 4% and 3% of the period), shows what the tree must still do:

=========================================  =================  =================
Figure, slow corner                        6.667 ns (budget)  7.518 ns (budget)
=========================================  =================  =================
``clk`` mean latency at the registers      1.528 (2.25)       1.407 (2.25)
``clk`` skew at the registers              0.190 (0.267)      0.327 (0.301)
``clk`` port registers off the mean        0.138 (0.133)      0.025 (0.150)
SRAM clock pins after the register mean    +0.143 to +0.278   +0.065 to +0.326
                                           (0.200)            (0.226)
=========================================  =================  =================

These trees are the flow's first ones and miss budgets at both clocks, which the released tree
of 1.2 met. The router's timer puts ``u_steer0``'s clock pin 0.178 ns after the register mean at
6.667 ns, and OpenROAD 0.50 ns after the read register, with a 0.43 ns slew behind a
``buf_2`` leaf driver loaded with 97 fF.

Hold at the fast corner after the tree, under ``func`` (the flow repaired hold to 0.1 ns under its
own SDC and timer):

======================  =======  =======  =======================================================
Group                   6.667    7.518    Worst path at 6.667 ns
======================  =======  =======  =======================================================
Inputs rx, seg          +0.065   +0.076   ``seg_start`` to ``u_input/beat_start``
Inputs sts              +0.071   +0.122   ``sts_sign[1]`` to ``u_input/beat_sign[1]``
Input aoa_ready         +0.008   +0.181   ``aoa_ready`` to ``u_record/aoa_valid``
SRAM write              -0.017   +0.037   ``u_steer0/data_pin[38]`` to the macro
SRAM read               +1.728   +1.849   ``u_cir5/u_macro`` to ``u_cir5/read_data[1]``
Every other group       +0.101   +0.078   the least, both at ``scan_in``
Whole design            -0.027   +0.037   ``u_search/coefficients[67]`` to
                                          ``u_bridge/bridge_read_data[15]`` (scan input)
======================  =======  =======  =======================================================

Hold checks the same edge, so the period does not enter it. The two layouts differ by up to
0.17 ns because their trees and repairs differ, not because of the clock. Both misses are a few
tens of picoseconds after a repair to 0.1 ns under the flow's SDC, which shows the gap between
that repair and sign-off's modes rather than a cost of the grade.

Failing groups and planned fixes
--------------------------------

Two groups fail after the tree at 6.667 ns, and two more keep under 0.16 ns, which routing can
take. The cycle costs are counted against the specification's three cycles per grid point and
1,200 cycles of angle latency (section *Angle latency*, 957 cycles at ``W = 24``, ``m = 1``).

* SRAM read, -0.206 ns. The macro's access takes most of the period, and the SRAM's clock arrives
  late from a far leaf. Fix by placement of the clock: hang every SRAM on a ``sg13g2_buf_16``
  beside its pin registers, as all eight were in release 1.2, and hold its clock pin to 3% of the
  period after the register mean (0.200 ns). With the read register's clock as at the tree and
  the SRAM 0.19 ns after it with a clock slew near 0.1 ns, the Liberty tables give the same path
  +0.2 to +0.3 ns. The budget from the mean does not bound that offset, so after the design
  review (G3) the specification also holds each SRAM to 0.190 ns after its own read registers
  (section *SRAM clocks against their read registers*). Keep the read registers at the macro pins, which removes the 85 fF buffer of the placed run. Useful skew on the read
  registers' own gate (``u_read_gate``) is the reserve: a delay of d costs d of the read path's
  1.73 ns of hold, and d of setup on the paths out of the read registers, whose worst is the
  CORDIC load from the CIR data at +0.275 ns. No pipeline stage can help, because nothing lies
  between the macro and the register.
* Steering search, -0.028 ns. The beam sums start at the rounding half, decoded from
  ``post_beam_shift`` in the same cycle as the 29-bit three-input sum (33 cells). The complex
  products follow at +0.073 to +0.238 ns (``real_b``, ``imag_a``, ``imag_b``, ``real_a``): on the
  placed layout 0.82 ns of their path is the fanout of the pair select through four buffers, the
  same kind of path as release 1.2's worst, from ``pair_pipe[1]`` to ``real_b[25]`` through the
  ``o21ai_1`` ``u_search/_09840_``. Both are logic-deep. Fix
  with registers that cost no cycle: a ``rounding`` register loaded from the frame's copy of the
  shift, which is stable long before the search starts, and operand registers loaded from the
  pair select's next value, so that the multiplies start at a register. If the products still
  miss, a pipeline stage between partial products and their sums keeps one pair a cycle and three
  cycles a grid point, and adds one cycle to the search (781) and to the angle latency (958).
* CORDIC, +0.084 ns. The drift corrector's state is decoded through 14 cells into the CORDIC's
  operand select before the adder (31 cells). Fix by decoding the select from the next state into
  a register beside the state, at no cycle, and sizing the ``or2_2`` that drives 70 fF. The
  reserve is a load cycle of its own, 18 cycles an operation, which adds ``7 - m`` cycles to
  phase B (six at ``m = 1``, 964 with the search stage) and ``m + 2`` to phase A (the vectorings
  of visits 1 and 0, then the rotations of slots 0 to ``m - 1``), whose end must then come
  ``6W + 65 + 18m`` cycles after slot ``L``'s ``seg_end``. The design review corrected this count,
  which first read ``3 + m`` and ``6W + 66 + 18m`` (*Design review*, section *Review of the plan of
  the 150 MHz grade*, G7).
* Register file, +0.151 ns, 1.26 ns lost. STATUS bit 6's event shifts the tap power by
  ``post_noise_log2``, compares 45 bits with the threshold in the finder and crosses to
  ``u_regs`` through an ``nor2_1`` at 0.45 ns slew. Fix without a cycle: compare the tap power
  with the threshold shifted right by ``post_noise_log2 + 4``, which is exact for integers and
  also shortens the finder's ``candidate_above`` (+0.387 ns), and size the driver to ``u_regs``.
  The shifted copy is loaded at the threshold's last step from that step's sum. The first tap
  after the noise taps can be compared in the cycle right after that step, so a copy loaded once
  the threshold is complete would still hold the old value there. Loading from the last step's
  sum puts the shift on the threshold's own adder path. The design review corrected the load,
  which was first planned after the threshold completes (*Design review*, section *Review of the
  plan of the 150 MHz grade*, G8). A register on the event would move the set of bit 6 one cycle
  later, which the bench's set-against-clear probe would see.
* Clock gate enables (+0.898 ns), memory access (+1.096 ns) and the bridge (+1.889 ns) meet,
  each through one weak driver: an ``inv_1`` with 90 fF, an ``a22oi_1`` with 69 fF at 0.92 ns and
  a ``nand4_1`` with 63 fF at 1.15 ns. Sizing serves if routing takes their margin.

No planned fix reaches the SRAM's own access time. If the buffer beside the pin registers and
the skew on the read registers fall short after routing, the read path of the 256x48 macros at
the slow corner stays the limit of the grade, and only a macro with a faster access would lift it.

SRAM clocks against their read registers
----------------------------------------

After the trial the specification budgets each SRAM clock pin against its own read data
registers: at most 0.190 ns after the earliest of them at 6.667 ns, with each arrival taken
midway between its early and late figure. ``make targets`` holds it at both corners of ``func``
(``sram_read_offset``, commit ab15806), and its timing sessions (``scripts/tap_report.tcl``) now
find the read registers by walking from each macro's data outputs. The step as a whole needs a
sign-off run of the grade, which does not exist. We ran its sessions at commit ab15806 on the
trial's clocked DEFs of both periods, in ``func`` at the slow and fast corners, with placement
parasitics written by OpenROAD's estimate in place of sign-off's SPEF and the Liberty lists of
the trial's early sign-off runs, and gave the reports to the step's read offset check.

The lines that the sessions wrote before are unchanged by the new walk on both layouts and
corners (at 6.667 ns the worst setup is -0.2062 ns at ``u_steer0/read_data[0]`` and the tap path
+0.7097 ns, as in the path table). Each SRAM has 32 or 48 read registers, one for each data
output. Clock pin after the register mean and after the earliest own read register, in ns:

==================  ==============  ==============  ==============  ==============
SRAM                6.667, slow     6.667, fast     7.518, slow     7.518, fast
                    mean, read      mean, read      mean, read      mean, read
==================  ==============  ==============  ==============  ==============
``u_cir0``          +0.231, +0.228  +0.133, +0.149  +0.290, +0.251  +0.173, +0.143
``u_cir1``          +0.149, +0.198  +0.082, +0.116  +0.164, +0.179  +0.084, +0.098
``u_cir2``          +0.286, +0.381  +0.180, +0.256  +0.230, +0.217  +0.127, +0.106
``u_cir3``          +0.136, +0.223  +0.058, +0.111  +0.152, +0.176  +0.079, +0.128
``u_cir4``          +0.256, +0.191  +0.203, +0.111  +0.110, +0.108  +0.077, +0.099
``u_cir5``          +0.162, +0.103  +0.092, +0.012  +0.183, +0.205  +0.114, +0.143
``u_steer0``        +0.277, +0.352  +0.193, +0.250  +0.309, +0.335  +0.113, +0.142
``u_steer1``        +0.260, +0.198  +0.185, +0.111  +0.204, +0.206  +0.105, +0.102
==================  ==============  ==============  ==============  ==============

The check fails on the 6.667 ns tree:

.. code-block:: text

   FAIL sram_read_offset_slow_1p08V_125C: +0.103 to +0.381 ns after the earliest own read register,
        worst u_cir2/u_macro, 7 of 8 SRAMs late (bound: at most 0.190 ns)
   FAIL sram_read_offset_fast_1p32V_m40C: +0.012 to +0.256 ns after the earliest own read register,
        worst u_cir2/u_macro, 2 of 8 SRAMs late (bound: at most 0.190 ns)

Held to the same budget, the 7.518 ns tree passes at the fast corner (+0.098 to +0.143 ns) and
fails at the slow corner (5 of 8 late). A copy of a report with ``u_steer0``'s read registers
untimed, and one without ``u_cir1``'s read line, also failed the check. At 7.518 ns the step sets
no such budget, so the 133 MHz targets are unchanged. ``u_steer0`` comes 0.352 ns after its read
registers by the midpoints, where the path table's 0.50 ns is the late launch against the early
capture, with the derates.

Not run
-------

* Routing, extraction and sign-off's timing, clock, electrical and power checks at 6.667 ns. The
  figures above are placement parasitics, and the power at 150 MHz against 27.0 mW was not
  measured.
* The planned fixes themselves. Their slack is estimated from these paths.
* Equivalence of the trial netlists, and the bench on them.
* ``make targets`` as a whole, which needs a sign-off run of the grade. Its budget arithmetic
  gives 0.133, 0.267 and 0.200 ns at 6.667 ns, and its sessions and read offset check ran on the
  trial's clocked layouts with placement parasitics (section *SRAM clocks against their read
  registers*).
* The flow's SDC gives ``scan_mode`` into ``u_ahb/state[1]`` 60% of the period through the crossing
  bound. OpenROAD reads -0.180 ns on the clocked trial where the flow's report gave +0.068 ns.
  Sign-off holds ``scan_mode`` constant in both modes, so no fix is planned.
