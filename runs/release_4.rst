Release 1.3
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit c52ecc2 with an empty
``build/`` (a link to an empty cache folder), with sign-off on 8 threads, and took 57 min 58 s.
The home folder was the machine's own, not emptied; CI, which runs with an empty home, passed on
a clean clone of the same commit (18 passed, 0 failed, 12 min 38 s). The kit's density deck and
the mask XOR below ran beside the ECO's sign-off, on the GDS that the run had just written.

#. Synthesis of 1.2's RTL, 1.2's layout to GDS with the spare cells, the grid feed points and
   the hand-off views with their SDC check.
#. Our own checks on 1.2: four-state reset check, scan shift on the placed and final netlists,
   placed-design check, clock gate checks over the twelve bench runs, mutant proofs and the
   abstract against 1.1's.
#. The whole sign-off run of ``signoff/lory_aoa.toml`` with the release bars, then
   ``make targets``.
#. The ECO: the patched copy of the RTL, model, cases and bench, its synthesis, the metal-only
   stage on 1.2's routed database (``eco/metal.tcl``), the final report and GDS merge, the hand-off
   views with their SDC check, scan shift, the four-state reset check, the placed-design check with
   the list of spares taken, the mutant proofs, the model tests and case checks on the patched copy.
#. The whole sign-off run of ``signoff/lory_aoa_eco.toml`` with the release bars, then
   ``make eco-targets`` and ``make eco-nets``.

.. code-block:: text

   signoff run signoff/lory_aoa.toml -j 8 --release
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 171 s
   PASS  slack        42 of 42 items passed, 228 s
   PASS  drc          3 of 3 items passed, 702 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 929 s
           note: not a full proof: 187 of 16675 compare points rest on 20000 random cycles
   PASS  faults       9 of 9 items passed, 185 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lory_aoa: 32 passed; not applicable: frozen, levels
   PASSED: 0 targets missed or unread

   signoff run signoff/lory_aoa_eco.toml -j 8 --release
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 155 s
   PASS  slack        42 of 42 items passed, 190 s
   PASS  frozen       12 of 12 items passed, 307 s
   PASS  drc          3 of 3 items passed, 982 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 1104 s
           note: not a full proof: 185 of 16678 compare points rest on 20000 random cycles
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 43 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lory_aoa_eco: 33 passed; not applicable: levels
   PASSED: 0 targets missed or unread

Every other check of both configurations passed too; the lines above are excerpts. Both layouts
were rebuilt exactly: 1.2's final DEF has the SHA-256 ``37e9ac2a341f1641`` of the whole run of
commit 4361548, and the ECO's final DEF ``704c2a8ff21298fd``, that of the whole ECO run of commit
c4a54af, whose figures ``runs/signoff.csv`` records and which the record check compared.

* Goals of the ECO: cells added, removed, resized and moved 0, 0, 0, 0 (bounds 0); nets
  rerouted 101 (bound 143); power 20.579 mW (goal 27); angle latency 906 and unload 69 cycles.
* Frozen: ports, pins, pin order, outline, placement, base layers, Via4, Metal5, TopVia1,
  TopMetal1, TopVia2 and TopMetal2 with 0 changes each.
* Rebuilt: the ECO's abstract equals ``handoff/lory_aoa_1.2.lef``, and the ECO's Liberty models at
  both corners equal ``handoff/lory_aoa_1.3_slow.lib`` and ``_fast.lib`` (0 entries differ).
* Faults: 1.2's nine were caught; the ECO's two as well, the taken flop left off its chain
  (scan shift failed, planted only at a release) and bit 6 never set (the ECO's bench failed).
* The plain SDC of the ECO's hand-off gave the same slack in OpenSTA as our own constraints on
  the routed layout in all 24 figures (2 modes, 2 corners, setup and hold, all, inputs, outputs).
* ``make eco-nets`` read the same figures as in the whole run: the worst touched nets end at
  +0.485 ns (``floor_eco_005``, ``floor_eco_035``, ``floor_eco_rejected_next`` and the compare's
  ``u_finder/_3846_``, 0.801 ns slew, 39.4 fF).

Figures
-------

=============================================  ========================  ========================
Figure                                         1.2 (commit 7c458af)      1.3 (commit c52ecc2)
=============================================  ========================  ========================
Cells added, removed, resized, moved           n/a                       0, 0, 0, 0
Nets rerouted (bound 143)                      n/a                       101
Setup slack, slow corner, ``func``, ``shift``  +0.555 ns, +2.749 ns      +0.485 ns, +2.749 ns
Hold slack, fast corner, both modes            +0.062 ns                 +0.062 ns
Tap paths, setup, slow and fast                +1.005 ns, +4.739 ns      +1.005 ns, +4.739 ns
Tap paths, hold, slow and fast                 +0.583 ns, +0.222 ns      +0.583 ns, +0.222 ns
Clock gate enables, setup slow, hold fast      +1.294 ns, +0.320 ns      +1.294 ns, +0.333 ns
Clock latency and skew (``clk``, slow)         1.529 ns, 0.213 ns        1.529 ns, 0.213 ns
Port registers, SRAMs from the register mean   0.037 ns, +0.140 to       0.037 ns, +0.140 to
                                               +0.189 ns                 +0.189 ns
Power on the workload, typical corner          20.57 mW                  20.58 mW
Logic cells (sign-off's count)                 33,599                    33,657
Spare cells free                               240                       200
Utilization over the L, routed                 57.4%, 57.1% without      57.4%, 57.2% without
                                               the spares                the free spares
DRC, LVS, router markers, antenna              0, clean, 0, 0            0, clean, 0, 0
Static IR drop                                 0.043% (0.52 mV)          0.043% (0.52 mV)
Lines and branches covered, bench alone        99.85%, 97.96%            99.85%, 97.96%
Mutants caught, bench alone, all and control   29 of 30, 17 of 20        29 of 30, 17 of 20
=============================================  ========================  ========================

The 1.2 column is this run's build of 1.2 where it gives the figure, and otherwise the whole run of
commit 4361548, whose layout it rebuilt. The tap, clock gate and clock figures are those of
``make targets`` and ``make eco-targets`` on sign-off's parasitics. The logic cell count of 1.3 is
the patched RTL's synthesis, which sign-off's size and equivalence checks read; the layout itself
has 1.2's cells.

Masks
-----

``scripts/gds_xor.py`` on this run's GDS of 1.2 and of 1.3 (2 min 18 s) gives the same six layers as
in the whole ECO run: Via1 303, Metal2 3,530, Via2 609, Metal3 1,006, Via3 8 and Metal4 12 polygons
of XOR. Every other layer, Metal1, the base layers, Via4, Metal5, TopVia1 and TopMetal1 included,
has none. Metal1 holds 37 more polygons in 1.3's GDS than in 1.2's, with the same drawn shape
(empty XOR).

Not checked, or checked elsewhere
---------------------------------

* The release bars leave out the kit's extra DRC rules at this size. They passed on the same
  layouts in the whole runs of commits 4361548 (1.2) and c4a54af (1.3).
* Sign-off does not check metal density, and the layout carries no metal or Activ fill. The kit's
  density deck (``run_drc.py --density_only``, 11 min 35 s) on this run's GDS of 1.3 reports the same
  minimum-density rules with the same counts as on 1.2's: AFil.g, M1.j to M5.j, TM1.c and TM2.c
  once each, AFil.g2 in 5 windows, M1Fil.h in 8 and M2Fil.h to M5Fil.h in 12 each. No
  maximum-density rule is violated.
* At a release sign-off counts only the design's own bench for coverage and mutants. The two
  mutants that change only when a clock gate opens are caught by the clock gate checks, which ran
  as a second bench in the whole runs. The frame control's ``post_busy_seen`` mutant survives, not
  proved equivalent, as in 1.0 to 1.2.
* Sign-off's RTL check rests 187 of 16,675 compare points of 1.2, and 185 of 16,678 of 1.3, all in
  the CORDIC, on 20,000 random cycles rather than a proof.
* The worst setup path of 1.3 is the new set term (+0.485 ns). 1.2's worst path, through the
  ``o21ai_1`` ``u_search/_09840_`` (71 fF, 1.09 ns slew), is second and stays for the next base
  layout, since a metal-only change cannot resize it.
* Metal4 and Via3 change for three nets, as the whole ECO run recorded (run record *ECO of
  release 1.3*).
