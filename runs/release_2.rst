Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit ddb07ac with an empty
``build/`` (a link to an empty cache folder), on 8 cores, and took 61 min 21 s. It built and
signed off release 1.0 as before, then built the release 1.1 ECO on 1.0's routed database and
signed it off:

#. Synthesis, the layout to GDS, the hand-off views of 1.0, and 1.0's own checks (four-state reset
   check, scan shift on the placed and final netlists, placed-design check, clock gate checks,
   mutant proofs).
#. The patched copy of the tree, synthesis of the patched RTL, the edit step, the ECO stage, its
   final report, GDS and hand-off views with their SDC check, and the ECO's own checks (scan
   shift on the ECO's netlist, four-state reset check of the patched RTL, placed-design check,
   mutant proofs on the patched RTL).
#. The whole sign-off run of ``signoff/lory_aoa.toml`` with the release bars, ``make targets``,
   the whole sign-off run of ``signoff/lory_aoa_eco.toml`` with the release bars and
   ``make eco-targets``.

.. code-block:: text

   SIGNOFF PASS lory_aoa: 32 passed; not applicable: frozen, levels
   PASSED: 0 targets missed or unread

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 177 s
   PASS  slack        42 of 42 items passed, 264 s
   PASS  frozen       6 of 6 items passed, 326 s
           note: placement: frozen.except allows 55 changes
   PASS  drc          3 of 3 items passed, 1094 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 1149 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 60 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lory_aoa_eco: 33 passed; not applicable: levels
   PASSED: 0 targets missed or unread

Both layouts were rebuilt exactly: 1.0's final DEF has the SHA-256 ``b9ffd1167880469d`` of the
release run of 1.0, and the ECO's final DEF ``765790d331c09a59``, the same as in the ECO's whole
run of commit 0bbf367, whose figures ``runs/signoff.csv`` records (the sign-off command writes no
record in a release run). The committed abstract and Liberty models of both releases equal the
ones just built. All nine planted faults were caught: the seven of 1.0 as in its release, and
the ECO's two, the floor left out of the finder's compare (bench, run ``frames`` with the floor
cases) and a new flop off its chain (``SCAN SHIFT FAILED`` on the ECO's netlist).

Figures
-------

=============================================  ========================  ========================
Figure                                         1.0                       1.1
=============================================  ========================  ========================
Setup slack, slow corner, ``func``, ``shift``  +0.712 ns, +2.959 ns      +0.713 ns, +2.957 ns
Hold slack, fast corner, both modes            +0.058 ns                 +0.058 ns
Tap paths, setup, slow and fast                +1.125 ns, +4.787 ns      +1.124 ns, +4.787 ns
Tap paths, hold, slow and fast                 +0.609 ns, +0.206 ns      +0.609 ns, +0.206 ns
Clock latency and skew (``clk``, slow)         1.520 ns, 0.244 ns        1.521 ns, 0.246 ns
Port skew, clock slew                          0.069 ns, 61.4 ps         0.071 ns, 67.4 ps
Cells added, removed, resized, moved           n/a                       177, 55, 0, 0
Nets rerouted                                  n/a                       524
Placed cells, registers                        41,025, 5,038             41,147, 5,062
Utilization over the L, routed                 56.8%                     56.9%
DRC, LVS, router markers, antenna              0, clean, 0, 0            0, clean, 0, 0
Static IR drop                                 0.047% (0.56 mV)          0.047% (0.56 mV)
Power on the workload, typical corner          29.5 mW                   29.7 mW
Lines and branches covered                     99.85%, 99.43%            99.85%, 99.43%
Mutants caught, all and control                30 of 30, 18 of 20        30 of 30, 18 of 20
=============================================  ========================  ========================

The tap figures are those of ``make targets`` and ``make eco-targets`` on sign-off's parasitics.

Not checked, or checked elsewhere
---------------------------------

* The release bars leave out the kit's extra DRC rules at this size. They passed on both layouts
  in whole runs (862 rules): 1.0's in the run of commit e5adc5e, the ECO's in the run of commit
  0bbf367 (run record *ECO of release 1.1*).
* Sign-off does not check metal density, and neither layout carries metal or Activ fill, which is
  left to the chip's top-level fill as for 1.0 (run record *Release 1.0*). The kit's density deck
  (``run_drc.py --density_only``, 12.5 minutes) on the release GDS of 1.1 reports the same
  minimum-density rules as on 1.0's, with the same counts: AFil.g, M1.j to M5.j, TM1.c and TM2.c
  once each, AFil.g2 in 5 windows, M1Fil.h in 8 and M2Fil.h to M5Fil.h in 12 each. No
  maximum-density rule is violated.
* The frame control's ``post_busy_seen`` mutant survives in both, and is not proved equivalent.
