ECO of release 1.3
==================

Release 1.3 adds ``STATUS.floor_rejected`` to release 1.2's routed layout in the metal layers only
(specification, section *Release 1.3*). The change's logic maps onto 39 spare-kind cells, the edit
step binds them and the register to 40 spares, and the stage routes the 95 touched nets on Metal2
and Metal3 with every other net held. The stage takes about 5 s, the final report and GDS merge
about 20 s, the hand-off views 4 min.

Trial runs
----------

Each trial ran the stage and the flow's final report on 1.2's ``6_final.odb``, and
``signoff run --only frozen`` on the result. Four of them decided something.

* The first binding joined the floor at A2 of ``u_finder/_7720_`` and put the set term in
  ``regs1``, about 200 um from the compare's late net both ways. The review (T1, T2) had
  estimated that this leaves about -0.02 ns on ``candidate_above``. The floor now joins at A1, the
  late net keeps its single load on ``_7720_``, and the edit step weights the late nets 30 times,
  which put the set term, the register and its clock leaf by ``frame1``.
* The first routed trial moved no cell and passed the placement and base-layer checks, but the 87
  touched nets had lost their old wiring, and three of them (``post_floor[0]``, the read data bit
  of 1.2 and the low OR of the power) had run on Metal5: their Metal5 pieces were gone. Keeping the
  wires of nets that only gain loads did not help, since the router routes such a net again whole,
  and without a layer bound it used Metal4 and Metal5 on 12 nets.
* The edit step therefore takes no net with wire on Via3 or above, unless it names the net and
  the layer: the change reads buffered copies or inverses of three power bits and the STATUS
  index, the four NORs of the low OR, ``_3611_`` for ``post_floor[0]``, and input D of the read
  data's NAND4. The trial after that (``signoff run --only frozen``) changed no Via4, Metal5,
  TopVia1, TopMetal1 or TopVia2 shape, and 3 nets on Metal4 and Via3:

  .. code-block:: text

     pass base_layers: 0 changes
     pass layer/Metal5: 0 changes
     fail layer/Metal4: 3 changes: _0112_ (Via3_XY gone from 1322.88 237.72),
          clknet_leaf_128_clock_root_net (Via3_XY gone from 1175.04 330.54),
          u_finder.tap_power[31] (Via3_XY gone from 1447.68 281.82)
     figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=103

  No other route to those three loads keeps Metal4: ``tap_power[31]`` and its only copy both run
  there, ``post_floor[5]`` must leave the compare, and every ``clk`` leaf with room near the
  change uses Metal4. The ECO's frozen table holds Via4 and above.
* The first whole run (below) failed one sign-off item: ``u_finder/tap_power[32]`` drove 10 loads
  against the library's 8, since an inverter of the floor compare had been made of a ``nand4``
  with its four inputs joined on that net. The edit step now counts every net's loads after the
  edits and takes no substitute that would overload a net of the layout.

A build with the spare checks of 1.2 rebuilt 1.2's layout from synthesis when their scripts
changed, and gave the same final DEF (SHA-256 ``37e9ac2a341f1641``).

First whole run
---------------

The first whole ECO run (commit b2d955f, without ``--record``, stopped during DRC) passed every check but
``electrical``, 13 of 19 items: ``u_finder/tap_power[32]$_DFFE_PN0P_/Q`` drives 10 loads against
8 in every mode and corner, the inverter made of a ``nand4`` above. The relayout with the fixed
edit step gave the same register, clock leaf and chain and bound some gates of the floor compare to
other spares. A second start of that run stopped on two errors of its own build, ``size`` and
``equiv``: the patched RTL's netlist was missing, since the metal-only edit step no longer needs
it. ``make eco-signoff`` now builds it.

Whole sign-off run of commit c4a54af
------------------------------------

``make eco-signoff SIGNOFF_FLAGS=--record`` on the ECO's layout of commit c4a54af (the base layout
rebuilt from synthesis in a worktree of its own, with the same final DEF, SHA-256
``37e9ac2a341f1641``) built the patched RTL's netlist, ran the ECO's checks and then sign-off, 60 min 53 s on 8 cores
with the kit's extra DRC rules. It wrote the configuration's figures into ``runs/signoff.csv``. The ECO's final
DEF has SHA-256 ``704c2a8ff21298fd``.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  electrical   19 of 19 items passed, 332 s
   PASS  slack        42 of 42 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  frozen       12 of 12 items passed, 410 s
   PASS  rtl          7 of 7 items passed, 1487 s
           note: not a full proof: 185 of 16678 compare points rest on 20000 random cycles
           (u_drift.u_cordic.x_reg[10], u_drift.u_cordic.x_reg[12], ... and 182 more)
   PASS  mutants      2 of 2 items passed, 1489 s
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 55 s
   figures: power_mw=20.579 setup_slack_ns=0.48524 hold_slack_ns=0.061635 ...
   SIGNOFF PASS lory_aoa_eco: 31 passed; not applicable: lock, levels, record

Its figures, ``frozen`` and the goals: ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, ``nets_rerouted`` 101 against the bound of 143, and no shape changed on Via4,
Metal5, TopVia1, TopMetal1 or TopVia2. ``make eco-targets`` passed every target on the same run
(the spare target: 200 free spares in 12 clusters and 40 taken as listed), and the ECO's checks
passed before it: scan shift through all nine chains (chain 2 at 625 flops), the four-state and
random-start reset checks of the patched RTL, the placed-design check, the spare list against the
edit step, the mutant proofs on the patched finder, the model tests and the case checks.

=============================================  ==================  ==================
Figure                                         1.2 (4361548)       1.3 (c4a54af)
=============================================  ==================  ==================
Setup slack, slow corner, ``func``             +0.555 ns           +0.485 ns
Hold slack, fast corner                        +0.062 ns           +0.062 ns
Tap paths, setup slow and fast                 +1.005, +4.739 ns   +1.005, +4.739 ns
Tap paths, hold slow and fast                  +0.583, +0.222 ns   +0.583, +0.222 ns
Clock gate enables, setup slow, hold fast      +1.294, +0.320 ns   +1.294, +0.333 ns
``clk`` latency and skew, slow corner          1.529, 0.213 ns     1.529, 0.213 ns
Power on the workload, typical corner          20.57 mW            20.58 mW
Utilization over the L, routed                 57.4%               57.4%
DRC, LVS, router markers, antenna, IR drop     0, clean, 0, 0,     0, clean, 0, 0,
                                               0.52 mV             0.52 mV
Lines and branches covered, with gate checks   100%, 99.44%        100%, 99.44%
Mutants caught, all and control                30 of 30, 18 of 20  30 of 30, 18 of 20
=============================================  ==================  ==================

The new nets
------------

``make eco-nets`` times the 95 touched nets in sign-off's slow-corner session of ``func`` on its
parasitics. The worst path through the change is the set term's, +0.485 ns, sign-off's worst.
The slowest nets:

.. code-block:: text

   net                   pins  slew_ns  load_ff  slack_ns
   u_finder/_3854_          3    1.216     44.9     3.336
   floor_eco_020            2    0.808     59.7     2.068
   u_finder/_3846_          3    0.801     39.4     0.485
   u_regs/_0265_            8    0.750     55.2     3.186

No spare ``buf4`` was taken: the slowest net stays at half the library's limit of 2.51 ns with
3.3 ns of slack, and the nearest free ``buf4`` lies 130 um from its driver.

Masks
-----

``scripts/gds_xor.py`` on 1.2's and 1.3's GDS (3 min) gives the layers that differ:

.. code-block:: text

      layer  name        old polygons  new polygons  xor polygons  xor area um2
      10/0   Metal2           2359574       2360192          3530       594.918
      19/0   Via1             1828578       1828615           303         2.585
      29/0   Via2              944891        945180           609        18.156
      30/0   Metal3           1012652       1013257          1006      1363.996
      49/0   Via3              517999        517991             8         0.289
      50/0   Metal4            156831        156819            12         6.784

Every other layer of the 34, Metal1, the base layers, Via4, Metal5, TopVia1 and TopMetal1
included, has no XOR. Metal4 and Via3 lose only the pieces of the three nets that the change had
to route again.

Not checked
-----------

* The bench leaves bit 6 unchecked inside a search that may set it (274 reads in the ECO bench
  run), and its one-cycle set-against-clear probe rests on the bridge's fixed timing.
* The change's register took the only ``clk`` leaves with room near it, which run on Metal4, so
  Metal4 was not kept.
* The whole run's DRC is the kit's with the extra rules; metal density and fill are left to the
  chip, as for 1.2.
