First placement of the full design
==================================

The first layout runs took the synthesized netlist through the floorplan, scan swap, global
placement with scan stitching, and detailed placement. Timing is at the slow corner
(1.08 V, 125 C) with ideal clocks, placement parasitics, 5% derates and 225 ps of setup
uncertainty on ``clk``.

The first attempt stopped in the floorplan hook:

.. code-block:: text

   [ERROR FLW-0903] Macro u_cir0\/u_macro is in no known wrapper

The layout database keeps the flat name with an escaped separator (``u_cir0\/u_macro``), so
the macro query in ``flow/floorplan.tcl`` and ``flow/pins.tcl`` matched none of the eight
SRAMs. Both patterns now accept the escaped form.

With that fixed, the design placed at ``WINDOW_TAPS`` = 32 and then at 24, the value chosen
from the sizing runs (``runs/sizing.rst``). Both meet setup before the clock tree. Hold is
not repaired before the tree, so its figure only shows the size of the later hold repair.

.. code-block:: text

   worst slack max 0.410
   tns max 0.000
   worst slack min -0.666
   [INFO FLW-0944] Tap accumulate paths, worst setup slack at the slow corner: 1.287 ns
   [INFO FLW-0941] Cells and macros 1072085 um2 over the L of 1941916 um2: 55.2 %

=====================  ================  ================
Figure                 32 taps           24 taps
=====================  ================  ================
Worst setup slack      +0.705 ns         +0.410 ns
Total negative slack   0                 0
Hold (pre-tree)        -0.667 ns         -0.666 ns
Tap accumulate paths   +0.965 ns         +1.287 ns
Cells and macros       1,143,828 um2     1,072,085 um2
Utilization of the L   55.5%             55.2%
Scan flops             5,566             5,038
=====================  ================  ================

The 32-tap column comes from a run on the working tree before the 24-tap change (its
accumulate figure from a separate timing session on the placed DEF). The 24-tap column is
the clean-clone run of commit 371b6af, the same flow that CI runs.

The rotated SRAMs (``u_cir2``, ``u_cir3``, ``u_cir4``) were kept. Their pin access is judged
at routing; the plan's fallback was not needed at placement.

Not checked in these runs: the clock tree, hold at the fast corner, routing and any
extracted timing.
