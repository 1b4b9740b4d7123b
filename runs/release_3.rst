Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 7c458af with an empty
``build/`` (a link to an empty cache folder) and an empty home folder, on 8 cores, and took
29 min 43 s:

#. Synthesis, the layout to GDS with the spare cells, the grid feed points and the hand-off views
   with their SDC check.
#. Our own checks: four-state reset check, scan shift on the placed and final netlists,
   placed-design check, clock gate checks over the twelve bench runs, mutant proofs and the
   abstract against 1.1's.
#. The whole sign-off run of ``signoff/lory_aoa.toml`` with the release bars, then
   ``make targets``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  slack        42 of 42 items passed, 176 s
   PASS  drc          3 of 3 items passed, 774 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 943 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 178 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lory_aoa: 32 passed; not applicable: frozen, levels
   PASSED: 0 targets missed or unread

The layout was rebuilt exactly: the final DEF has the SHA-256 ``37e9ac2a341f1641`` of the whole
run of commit 4361548, whose figures ``runs/signoff.csv`` records and which the record check
compared. The committed abstract and Liberty models of 1.2 equal the ones just built, the built
abstract equals 1.1's but for its antenna figures, and all nine planted faults were caught,
among them the abstract off 1.1's and the floor left out of the finder's compare.

Figures
-------

=============================================  ========================  ========================
Figure                                         1.1 (commit ddb07ac)      1.2 (commit 7c458af)
=============================================  ========================  ========================
Setup slack, slow corner, ``func``, ``shift``  +0.713 ns, +2.957 ns      +0.555 ns, +2.749 ns
Hold slack, fast corner, both modes            +0.058 ns                 +0.062 ns
Tap paths, setup, slow and fast                +1.124 ns, +4.787 ns      +1.005 ns, +4.739 ns
Tap paths, hold, slow and fast                 +0.609 ns, +0.206 ns      +0.583 ns, +0.222 ns
Clock gate enables, setup slow, hold fast      not read                  +1.294 ns, +0.320 ns
Clock latency and skew (``clk``, slow)         1.521 ns, 0.246 ns        1.529 ns, 0.213 ns
SRAMs from the register mean, slow             within 0.226 ns           +0.140 to +0.189 ns
Clock slew at the register pins, typical       67.4 ps                   64.9 ps
Power on the workload, typical corner          29.7 mW                   20.57 mW
Sequential, clock, combinational, macro        18.6, 7.3, 3.2, 0.6 mW    11.9, 5.0, 3.1, 0.6 mW
Logic cells                                    33,387 (1.0) and 177      33,599
                                               added
Spare cells and ties                           none                      240 and 108
Placed cells, registers                        41,147, 5,062             42,123, 5,076 and 24
                                                                         spare
Utilization over the L, routed                 56.9%                     57.4%, 57.1% without
                                                                         the spares
DRC, LVS, router markers, antenna              0, clean, 0, 0            0, clean, 0, 0
Static IR drop                                 0.047% (0.56 mV)          0.043% (0.52 mV)
Lines and branches covered, bench alone        99.85%, 99.43%            99.85%, 97.96%
Mutants caught, bench alone, all and control   30 of 30, 18 of 20        29 of 30, 17 of 20
=============================================  ========================  ========================

The power by group is in the run record *New base of release 1.2*. The tap and clock figures are
those of ``make targets`` on sign-off's parasitics.

Not checked, or checked elsewhere
---------------------------------

* The release bars leave out the kit's extra DRC rules at this size. They passed on the same
  layout in the whole run of commit 4361548.
* Sign-off does not check metal density, and the layout carries no metal or Activ fill, as for
  1.0 and 1.1. The kit's density deck (``run_drc.py --density_only``, 10 min 39 s) on the GDS of
  the whole run of commit 4361548, whose layout the release rebuilt, reports the same minimum-density rules with the same counts as on 1.1's: AFil.g, M1.j to
  M5.j, TM1.c and TM2.c once each, AFil.g2 in 5 windows, M1Fil.h in 8 and M2Fil.h to M5Fil.h in 12
  each. No maximum-density rule is violated.
* At a release sign-off counts only the design's own bench for coverage and mutants. The bench
  leaves two mutants that change only when a clock gate opens; the clock gate checks, run as a
  second bench in the whole run, catch both. The frame control's ``post_busy_seen`` mutant
  survives, not proved equivalent, as in 1.0 and 1.1.
* Sign-off's RTL check of the release rests 187 of its 16,675 compare points on
  20,000 random cycles rather than a proof, as in 1.1 (run record *New base of release 1.2*): 4 in
  the CORDIC, 60 in the finder and 123 in the search (run record *Equivalence of release 1.4's
  netlists*). The
  first edition of this record left that out; it is added here after the review of 1.2's records
  (review table, *Review of release 1.2's records*).
* The worst setup path of the release run, u_search/pair_pipe[1] to u_search/real_b[25] at
  +0.555 ns in ``func`` at the slow corner, runs through ``u_search/_09840_``, an ``o21ai_1`` that
  drives 71 fF with a 1.09 ns slew (sign-off's setup report). Sizing is not done in 1.2, and a
  metal-only change cannot resize it; it is the first item for the next base layout.
