Whole run of mainline at 133 MHz
================================

Mainline holds release 1.3's function with no released layout of its own. To see where its own
layout stands at 133 MHz, we ran ``make signoff`` on a clean clone of commit bf11f04 with an empty
``build/`` (55 min 38 s, no release bars). The flow built the layout from synthesis, the hand-off
views and our own checks passed, and sign-off gave:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 614 s
           fail slew/func/typ_1p20V_25C: 193.18 ps (at most 150), u_steer0/read_taken$_SDFF_PP0_/CLK; 8 of 5077 pins over
           fail slew/shift/typ_1p20V_25C: 193.18 ps (at most 150), u_steer0/read_taken$_SDFF_PP0_/CLK; 8 of 5077 pins over
   figures: ... synth_cells=35677 ... power_mw=20.199 period_ns=7.518 setup_slack_ns=0.50228 hold_slack_ns=0.084032 ...
   SIGNOFF FAIL lory_aoa (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, levels

Every other check passed: the bench (16 of 16), coverage, mutants, the gate-level simulation, the
RTL and netlist equivalence, DRC with the kit's extra rules, LVS, antennas, IR drop, the power goal
(20.2 mW on the workload) and ten planted faults, among them ``floor_clear_wins``,
``floor_rejected_late`` and ``floor_rejected_ignored``. The two faults marked for the release bars
did not run. ``make targets`` did not run either, since make stops at sign-off's failure.

=============================  =====================  =====================
Figure                         Release 1.3 (c52ecc2)  Mainline (bf11f04)
=============================  =====================  =====================
Setup, ``func``, slow corner   +0.485 ns              +0.502 ns
Hold, fast corner              +0.062 ns              +0.084 ns
Power on the workload          20.58 mW               20.20 mW
Synthesized cells              35,677 (the change's)    35,677
Standard-cell area             675,465 um2            675,595 um2
``clk`` slew at typ            within 150 ps          193 ps, 8 pins over
Verdict                        SIGNOFF PASS           SIGNOFF FAIL (clocks)
=============================  =====================  =====================

The worst setup path is again in the search, from ``u_search/pair_pipe[0]`` to
``u_search/imag_a[26]``.

Cause
-----

The slew misses sit on the leaf that clocks ``u_steer0``'s macro. The tree stage
(``flow/clock_finish.tcl``) hangs each SRAM's clock pin on the leaf of the nearest wrapper register
on the free clock, and only when that leaf is full does it put a ``sg13g2_buf_16`` beside the
register. In release 1.2 every such leaf was full, so all eight SRAMs had their own buffer. In this
layout four leaves had room, and the stage's log shows how far those SRAMs are from the register
whose leaf they joined:

.. code-block:: text

   [INFO FLW-0976] u_cir0\/u_macro clocked from leaf clknet_leaf_36_clock_root_net, 964.2 um away
   [INFO FLW-0976] u_cir2\/u_macro clocked from leaf clknet_leaf_35_clock_root_net, 822.3 um away
   [INFO FLW-0976] u_cir4\/u_macro clocked from leaf clknet_leaf_168_clock_root_net, 272.6 um away
   [INFO FLW-0976] u_steer0\/u_macro clocked from leaf clknet_leaf_112_clock_root_net, 376.0 um away

The wrappers' free-clock registers (the enable, write and read pins and ``read_taken``) were placed
with the logic that drives them, far from their macros, and a leaf's small buffer then drives a
long wire to the SRAM. This is the defect that the trial of the 150 MHz grade found at both clocks
(run record *Trial of the 150 MHz grade*, SRAM read). Its planned fix in the specification (section
*The 150 MHz grade*, *Trial*) serves both grades: every SRAM on a ``sg13g2_buf_16`` beside its pin
registers, those registers kept at the macro pins, and each SRAM clock pin at most 0.190 ns after
its own read registers. The fix belongs to the next base layout and was not made here.
