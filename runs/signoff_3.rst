Closure runs: the outline goal, the own targets and the notch
=============================================================

Two whole runs of ``make signoff`` on clean checkouts closed the checks that the first release left
unmeasured. Both took about 45 minutes on 8 cores, DRC included.

Commit d590027
--------------

The locked limits gained the goal ``die_area_um2`` at most 2,590,000 um2, the frozen outline. The
whole run passed every check, the new goal included:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2479 s
   SIGNOFF PASS lory_aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make targets`` did not exist yet in that commit. Its first run, on this run's netlist, DEF files
and parasitics, passed every target but one:

.. code-block:: text

   FAIL notch: 2 objects in the notch, such as seg_antenna[1] Metal3 (950.925, 705.920) to
        (951.445, 706.120), seg_antenna[2] Metal3 (950.925, 753.380) to (951.445, 753.580)

The two shapes are patches that the router put over via stacks of wires running along the notch's
west edge, 0.48 um inside the L. The notch's Metal3 obstruction then stopped 0.5 um short of that
edge, to leave the pins their spacing, and the patches used that strip. The GDS has the same two
shapes. Commit 36ac233 stops the Metal2 and Metal3 obstructions one minimum spacing (0.21 um)
short of the pin edges, so that nothing wider than the gap fits beyond the edge. The layout was
built again from the floorplan: detailed routing converged with no marker, and the notch held
nothing of ours.

Commit e5adc5e
--------------

The whole run with the notch fix, ``SIGNOFF_FLAGS=--record``, passed every check but one:

.. code-block:: text

   FAIL  rebuilt      0 of 3 items passed, 2 s
           fail handoff/lory_aoa.lef: differs from build/handoff/lory_aoa.lef
   PASS  faults       5 of 5 items passed, 57 s
           note: 2 faults are planted only at a release
   SIGNOFF FAIL lory_aoa (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record

The committed abstract and Liberty models were those of the layout before the notch fix. The
abstract's antenna figures and the models' tables follow the routing, so both differed. Commit
6da21f3 commits this layout's views and the recorded figures. ``make targets`` stops the recipe
after a failed sign-off run, so it was run by hand on the same build and passed all 40 targets.

=======================================  ================  ================
Figure                                   Layout d590027    Layout e5adc5e
=======================================  ================  ================
Setup slack, ``func``, slow corner       +0.784 ns         +0.712 ns
Hold slack, fast corner                  +0.049 ns         +0.058 ns
Tap paths, setup, slow and fast          +1.239, +4.815    +1.125, +4.787
Tap paths, hold, slow and fast           +0.594, +0.209    +0.609, +0.206
Clock latency, skew (``clk``, slow)      1.464, 0.230 ns   1.520, 0.244 ns
Cell area                                661,548 um2       663,860 um2
Utilization over the L, routed           56.7%             56.8%
Power on the workload (typical)          29.1 mW           29.5 mW
Static IR drop                           0.60 mV           0.56 mV
Shapes in the notch                      2                 0
=======================================  ================  ================

The floorplan change moved the placement too, since the placer reads the routing resources, so
the clock tree and the repairs differ as well. Every figure stays within its bound.

Not run by these two: the faults marked for a release only (a cut scan chain, a core reset from
the synchronizer's second stage), which the release run plants.
