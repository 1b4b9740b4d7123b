New base of release 1.2
=======================

Release 1.2 rebuilds the layout from synthesis with release 1.1's function folded into the RTL,
35 clock gates where 1.1 had 7, and 240 spare cells (specification, *Release 1.2*). The die is the
frozen outline, and the floorplan, grid, pins and flow settings are those of 1.1. A whole layout
from synthesis took about three minutes on 8 cores, and a whole sign-off run about 40 minutes.

Trial runs
----------

Four runs decided something before the recorded one.

* Spare cells on the RTL of 1.1's function, commit 9897189: all spares and ties kept through
  repair, the tree, antenna repair and fill, no spare flop a clock sink, and sign-off's equiv,
  size, structure, placement, timing and power checks run alone. Setup +0.668 ns, hold
  +0.048 ns, 29.1 mW, so the base alone saves nothing. The mainline netlist with 1.1's 24 floor
  registers sized the die four sites wider (1,904.64 um) and moved the east SRAMs and pins, so
  the floorplan now keeps the frozen die and only reports the size the netlist would give
  (commit c5a2744).
* The first layout with the gates stopped in the tree stage: no free-clock leaf that clocks only
  registers fed u_cir5's free flops. A wrapper now keeps just its enable, read and write pin
  registers on the free clock, and their leaves also fed clock gates, then an SRAM clock buffer
  made for u_cir4. The SRAM hook now takes leaves that feed gates, SRAM clock pins and its own
  buffers too (commits a624db7, 6ab5300).
* The first whole sign-off run, commit 6ab5300, passed every check but ``record``, which compared
  the new base with 1.0's recorded figures (20.49 mW against 29.53, setup +0.414 ns against
  +0.712 ns, wire length 2.5% longer). ``make targets`` then missed two clock budgets:

  .. code-block:: text

     FAIL skew_clk_slow_1p08V_125C: 0.313 ns (1.497 to 1.810 ns) (bound: at most 0.301 ns)
     FAIL sram_offset_slow_1p08V_125C: +0.138 to +0.298 ns from the register mean, worst u_cir0/u_macro (bound: within 0.226 ns)

  Both came from one buffer. Where an SRAM's leaf is full, the hook adds a buffer that takes the
  SRAM and one wrapper register off the leaf. The buffer copied the leaf driver's master, a
  ``sg13g2_buf_4`` at u_cir0, which took 0.259 ns to drive 0.113 pF to the SRAM's clock pin with
  a 0.26 ns slew, so the SRAM and that register came a whole buffer after the rest. A buffer hung
  beside the leaf buffer instead loaded a ``sg13g2_buf_1`` parent and made the leaves under it
  later (skew 0.273 ns, SRAMs up to +0.219 ns, flow's extraction), and no free leaf with room
  lay within 250 um of any SRAM, since the tree fills every leaf to 8. The SRAM buffers are now
  ``sg13g2_buf_16`` (commit c62398c): skew 0.215 ns and SRAMs +0.117 to +0.180 ns in the flow's
  report.
* The worst setup path of that run, +0.414 ns, runs from ``u_drift/phasor_i[31]`` into the
  search's product at ``u_search/imag_b[23]``. It launches from the drift corrector's gated
  branch 0.17 ns after the search's gated branch captures, through an ``o21ai_1`` with a 1.3 ns
  slew. The buffer change gave +0.555 ns there, and the path was left as it is.

Whole sign-off run of commit 4361548
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 4361548 rebuilt the layout, the hand-off views
and our own checks, took 39 min 44 s for sign-off and wrote the figures into
``runs/signoff.csv`` (commit 7c458af). Final DEF SHA-256 ``37e9ac2a341f1641``.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  slack        42 of 42 items passed, 166 s
   PASS  power        4 of 4 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 577 s
   PASS  lvs          11 of 11 items passed, 903 s
   PASS  mutants      2 of 2 items passed, 1040 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 1890 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 155 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lory_aoa: 31 passed; not applicable: frozen, levels, record
   PASSED: 0 targets missed or unread

The kit's extra DRC rules ran in this whole run and passed.

Power by group
--------------

Sign-off's power table on the workload at the typical corner, summed by ``scripts/power_groups.py``
(mW). 1.1 is the ECO's release run of commit ddb07ac, 1.2 the run above.

==============================  =====  =====  ==========  =====  =============  =====
Group                           1.1    1.2    Sequential  Clock  Combinational  Macro
==============================  =====  =====  ==========  =====  =============  =====
Tap bank, history, input        13.29  13.28  10.79       0.02   2.46
SRAM wrappers with macros       3.87   0.83   0.24        0.03                  0.56
Frame control, registers,       2.74   0.47   0.44        0.02   0.01
bridge
Record                          0.35   0.02   0.02
Unload                          0.49   0.01   0.01
Finder, drift corrector,        0.70   0.16   0.10        0.01   0.06
search
Memory access, AHB, reset       0.33   0.33   0.32               0.01
Clock tree and gates (top)      7.30   4.91               4.91
Repair and port buffers (top)   0.65   0.57                      0.57
Total                           29.73  20.57  11.91       4.99   3.12           0.56
==============================  =====  =====  ==========  =====  =============  =====

The group columns are 1.2's. Against the count in the specification (*Power recovery of release
1.2*), which included each branch's share of the tree in its price:

=============================  ==========  ========  =================================
Change                         Counted mW  Measured  Measured from
=============================  ==========  ========  =================================
SRAM pin registers             2.50        3.04      wrappers, macros included
Configuration registers        1.75        2.27      frame control, registers, bridge
Post-processing gate split     0.70        0.55      finder, drift corrector, search
Record register                0.25        0.33      record
Unload registers               0.35        0.48      unload
Clock tree                     (in each)   2.39      tree and gates at the top
Other groups                               0.10      bank, repair buffers and the rest
Total                          5.55        9.16
=============================  ==========  ========  =================================

The count expected about 22.3 mW and sign-off measured 20.57 mW. Its price of 0.030 pJ a clocked
register (4.0 uW) was below the measured 5 uW a free flop and about 2 uW of tree, so the
free-running groups saved more than counted. The split of the post-processing gate saved less,
since the three units' flops cost only 0.5 uW each behind the single gate and the new gates'
enables keep each unit open while its pipeline drains. The SRAM macros drew 0.05 mW less, since
their address and data pins now hold between accesses.

New checks seen to fail
-----------------------

Each check that release 1.2 added was run once on a bad input, by hand, with the change not
kept: the first three on copies of this run's files, the spare checks on the layout of commit
9897189 and the clock gate checks on the RTL of commits 16798bd and b9cf96b.

* The clock gate enable targets: a session report of ``func`` at the slow corner with the gates'
  setup set to -0.050 ns gave ``FAIL gate_setup_func_slow_1p08V_125C``, and one without its gate
  count gave ``FAIL timing_func_fast_1p32V_m40C: ... is incomplete``.
* ``make abstract-check``: an abstract with the pin ``ahb_addr[0]`` dropped failed, 8 lines off
  1.1's, and it is also sign-off's planted fault ``abstract_off_release``.
* ``scripts/power_groups.py``: a table without its header stopped with ``unexpected header``.
* The spare cell checks of the flow, the scan checks and ``make targets``: a lost or rewired
  spare, a missing spare, and a chain flop renamed ``spare_`` each failed.
* The clock gate checks: an enable that drops a cycle early in each gated group, a gate cell
  without its latch, and a copy gate's test enable tied to 1 each failed ``make gate-checks``.

Not checked, or checked elsewhere
---------------------------------

* The power comes from the bench's workload without cell delays, so glitch power is left out, as
  sign-off notes.
* Sign-off's equivalence check of the RTL against the final netlist rests 187 of 16,675 compare
  points on 20,000 random cycles rather than a proof, as in 1.1 (4 in the CORDIC, 60 in the
  finder and 123 in the search, run record *Equivalence of release 1.4's netlists*).
* The mutation scores by the design's own bench alone are 96.7% and 85.0%. The clock gate checks,
  added as a second bench, catch the two mutants that only change a gate's opening (a copy gate's
  test enable stuck at 1, the search's flush delay inverted), which no run of the locked bench can
  see; sign-off does not count that bench at a release.
