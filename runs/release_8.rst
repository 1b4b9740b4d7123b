Release 1.7
===========

Release 1.7 keeps release 1.6's two layouts and adds the cost-down chip, three 512-word CIR SRAMs
in a smaller L (run records *Trial of the cost-down chip's layout*, *Routed layout of the
cost-down chip* and *Targets of the cost-down chip*). Its release run rebuilt the three layouts
from a clean checkout and judged each under its two configurations.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4`` on a clean checkout of commit 4ad4fa6 with
an empty ``build/`` took 66 min 23 s and exited 0. It synthesized mainline's netlist and the
chip's, built the three layouts to GDS with their hand-off views, ran our own checks, then the
four configurations of 1.6 side by side and the chip's two side by side, 4 threads each on 15
cores, and ``make targets`` for each layout at both clocks. The summary lines:

.. code-block:: text

   PASS  crossings    10 of 10 items passed                       (all six)
   PASS  rebuilt      11 of 11 items passed                       (lory_aoa, lory_aoa_150)
   PASS  rebuilt      13 of 13 items passed                       (lory_aoa_nw, lory_aoa_nw_150)
   PASS  rebuilt      13 of 13 items passed                       (lory_aoa_cir512, lory_aoa_cir512_150)
   PASS  faults       14 of 14 items passed                       (lory_aoa, lory_aoa_150)
   PASS  faults       13 of 13 items passed                       (lory_aoa_nw, lory_aoa_nw_150)
   PASS  faults       16 of 16 items passed                       (lory_aoa_cir512, lory_aoa_cir512_150)
   PASS  record       17 of 17 items passed                       (all six)
   SIGNOFF PASS lory_aoa_150: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS lory_aoa: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS lory_aoa_nw_150: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS lory_aoa_nw: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS lory_aoa_cir512_150: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS lory_aoa_cir512: 32 passed; not applicable: frozen, levels
   PASSED: 0 targets missed or unread                          (six times)

The lines are shortened: the item counts and verdicts are the run's, the per-check times are left
out and the configuration names in brackets are added.

* Mainline's synthesized netlist has SHA-256 ``63b3ad351fa160b7`` and its final DEF
  ``7b6c70763cbdacb6``, the derivative's final DEF ``909884912b7d03e6``, all three as in 1.6. Their
  views equal ``handoff/lory_aoa_1.6*`` and ``handoff/lory_aoa_nw_1.6*``.
* The cost-down chip's netlist has SHA-256 ``ac501cc7b2321532`` and its final DEF
  ``166a6d0b38893f4a``, the same as in its whole runs (run record *Routed layout of the cost-down
  chip*). Its thirteen views equal the committed ``handoff/lory_aoa_cir512*``.
* ``make handoff-release RELEASE=1.7`` on the same build wrote ``handoff/lory_aoa_1.7*`` (11),
  ``handoff/lory_aoa_nw_1.7*`` (13) and ``handoff/lory_aoa_cir512_1.7*`` (13). The first 24 equal
  their 1.6 copies byte for byte, and the last 13 equal ``handoff/lory_aoa_cir512*``.
* Sign-off's RTL check passes in all six, with 218 of 16,831 compare points on random cycles in
  mainline's netlist and 110 of 15,691 in the chip's. Its equivalence check proves each routed
  netlist equal to the synthesized one. Our own proof of the chip's routed netlist against its RTL
  (``make LAYOUT=cir512 final-equiv``, 1,090 of 1,090 points, EQUIVALENT) ran on the same final
  DEF in its whole runs, not in this run.
* The chip's bench took 13.06 s (150 MHz) and 13.33 s (133 MHz) of the simulator's time for its
  twelve runs.
* The kit's extra DRC rules, which the release bars leave out, were not run in the release run.
  They found 0 markers on the same chip's DEF under the 150 MHz configuration in its whole run.

``make LAYOUT=cir512 targets`` of the release run, the same at both clocks but for the skew bound:

=====================================================  ===================================
Target                                                 Cost-down chip
=====================================================  ===================================
Utilization over the L, start / routed                 54.2% / 57.33% (at most 63.4%)
Die area                                               2,423,356 um2 (at most 2,500,000)
``clk`` mean latency, slow / fast                      1.579 / 0.687 ns
``clk`` skew without the 96 late read registers        0.160 / 0.082 ns (0.267 ns at 150 MHz)
``clk`` skew with them                                 0.703 / 0.311 ns (not held)
Port registers off the mean, slow / fast               0.073 / 0.023 ns
512-word SRAMs from their read registers, slow         -1.400 to -1.679 ns (-1.8 to -0.9)
512-word SRAMs from their read registers, fast         -0.579 to -0.709 ns (-1.8 to 0.0)
Steering SRAMs, slow / fast                            -0.434 to -0.488 / -0.167 to -0.193 ns
Tap accumulate paths, setup slow / fast                +1.044 / +4.204 ns
Tap accumulate paths, hold slow / fast                 +0.561 / +0.210 ns
=====================================================  ===================================

The figures of sign-off on the chip at both clocks, which the record rows hold and this run
matched:

=========================================  =====================  =====================
Figure                                     150 MHz                133 MHz
=========================================  =====================  =====================
Setup, ``func``                            +0.498 ns              +1.349 ns
Hold, ``func`` and ``shift``               +0.074 ns              +0.074 ns
Setup, ``shift``                           +1.915 ns              +2.766 ns
Power on the workload, typical corner      22.40 mW               20.08 mW
Static IR drop, worst rail                 0.040%                 0.036%
Standard-cell area                         661,064 um2            same
=========================================  =====================  =====================

Not run here: the kit's extra DRC rules and density rules, our own routed-netlist proofs of
mainline and the derivative (their DEFs are 1.6's, proved then), and the typical corner's targets.
