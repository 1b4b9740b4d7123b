Release 1.6
===========

Release 1.6 keeps release 1.5's design and mainline's layout and adds the derivative layout, an L
notched at the north-west (run records *Trial of the derivative layout* and *Derivative layout*).
Its release run rebuilt both layouts from a clean checkout and judged each under its two
configurations.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4`` on a clean checkout of commit 05e761a with
an empty ``build/`` took 77 min 54 s and exited 0. It synthesized once, built mainline's layout and
the derivative's to GDS with their hand-off views, ran our own checks, and then ran the four
configurations side by side, 4 threads each on 15 cores. The summary lines of the four
configurations and of ``make targets`` (mainline and derivative, each at both clocks):

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  rebuilt      11 of 11 items passed                       (lory_aoa, lory_aoa_150)
   PASS  rebuilt      13 of 13 items passed                       (lory_aoa_nw, lory_aoa_nw_150)
   PASS  faults       14 of 14 items passed                       (lory_aoa, lory_aoa_150)
   PASS  faults       13 of 13 items passed                       (lory_aoa_nw, lory_aoa_nw_150)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS lory_aoa_150: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS lory_aoa: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS lory_aoa_nw_150: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS lory_aoa_nw: 32 passed; not applicable: frozen, levels
   PASSED: 0 targets missed or unread                          (four times)

The lines are shortened: the item counts and verdicts are the run's, the per-check times are left
out and the configuration names in brackets are added. The record check of each configuration
compared its figures with its rows of ``runs/signoff.csv`` and passed.

* Mainline's final DEF has SHA-256 ``7b6c70763cbdacb6``, release 1.4's and 1.5's. Its eleven views
  equal ``handoff/lory_aoa_1.6*``, which equal 1.5's byte for byte.
* The derivative's final DEF has SHA-256 ``909884912b7d03e6``, the same as in its trial and its
  whole runs (run record *Derivative layout*). Its thirteen views equal
  ``handoff/lory_aoa_nw_1.6*``.
* Planted faults: 14 of 14 under mainline's configurations and 13 of 13 under the derivative's,
  each with the two faults that only a release plants.
* Sign-off's RTL check passes in all four, with 218 of 16,831 compare points on random cycles in
  mainline's netlist and 213 in the derivative's, which differs from mainline's in the buffers and
  the tree of its own layout. Its equivalence check proves each routed netlist equal to the
  synthesized one. Our own proof of a routed netlist against the RTL (``make final-equiv``) has
  been run on both (next section).
* The bench's twelve runs took 24.52 s (mainline, 150 MHz), 24.70 s (133 MHz), 22.74 s (derivative,
  133 MHz) and 21.58 s (150 MHz) of the simulator's wall time together, with four configurations
  running side by side, within the 32 s that we allow.
* The kit's extra DRC rules, which the release bars leave out, were not run in the release run.
  They found 0 markers on the same derivative DEF in its runs (run record *Derivative layout*) and
  on mainline's release 1.4 build of its DEF.

The figures of both layouts at both clocks are those of run record *Derivative layout* and of
release 1.5 (run record *Release 1.5*), since both final DEFs are the same:

=========================================  =====================  =====================  =====================  =====================
Figure                                     Mainline, 150 MHz      Derivative, 150 MHz    Mainline, 133 MHz      Derivative, 133 MHz
=========================================  =====================  =====================  =====================  =====================
Setup, ``func``                            +0.213 ns              +0.522 ns              +1.064 ns              +1.373 ns
Hold, ``func`` and ``shift``               +0.047 ns              +0.032 ns              +0.047 ns              +0.032 ns
Setup, ``shift``                           +2.021 ns              +1.812 ns              +2.872 ns              +2.663 ns
Power on the workload, typical corner      23.00 mW               23.06 mW               20.61 mW               20.66 mW
Static IR drop, worst rail                 0.067%                 0.046%                 0.060%                 0.041%
Standard-cell area                         691,410 um2            690,798 um2            same                   same
=========================================  =====================  =====================  =====================  =====================

Equivalence of the derivative's routed netlist
----------------------------------------------

``make LAYOUT=nw final-equiv`` on the RTL and scripts of commit 05e761a (the commits since change
documents only), from an empty ``build/``, rebuilt the derivative to the same final DEF (SHA-256
``909884912b7d03e6``) and proved its routed netlist equal to the RTL: 1,564 of 1,564 compare points
compared and proved, verdict EQUIVALENT, exit 0, with registers free, ``scan_en`` held at 0 and
the eight SRAMs compared at their pins, as for mainline's (run record *Equivalence of release 1.4's
netlists*). The run writes to ``build/equiv_final``, the folder of mainline's proof, so the two
cannot be kept side by side in one build.
