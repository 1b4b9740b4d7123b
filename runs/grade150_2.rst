Fixes of the 150 MHz grade
==========================

The trial of the grade (run record *Trial of the 150 MHz grade*) left the SRAM reads at -0.206 ns
and the search at -0.028 ns after the clock tree at 6.667 ns, with the CORDIC (+0.084 ns) and
STATUS bit 6's event (+0.151 ns) thin. We made the fixes that the specification planned, one at a
time, and judged each at placement and after the tree. Every run in this record is
``make flow-place flow-cts grade-paths GRADE=150`` with 4 threads (``NUM_CORES=4``), against the
same command on commit 374d409, which gave the trial's figures again (worst -0.206 ns after the
tree). Slack is setup at the slow corner in ``func`` with placement parasitics, in ns.

SRAM clocks
-----------

Cause. The tree stage hung each SRAM on the nearest free-clock leaf of its wrapper's registers.
Those registers sit with the logic that drives them, so leaves 91 to 964 um away clocked the
macros up to 0.38 ns after their read registers, with clock slews up to 0.43 ns. That failed the
grade's reads and, on mainline's own layout, sign-off's clock slew limit at 133 MHz (run record
*Whole run of mainline at 133 MHz*).

Fix (commit 226da0c, ``flow/clock_finish.tcl``). Each SRAM gets a ``sg13g2_buf_16`` of its own,
fed from the free-clock net of its wrapper's read gate and placed between that gate and the
macro's clock pin. The macro is then clocked ahead of its read data registers by the gate and the
levels below it. The stage's log of the first run:

.. code-block:: text

   [INFO FLW-0977] u_cir0\/u_macro clocked by clock_u_cir0_sram from clknet_leaf_8_clock_root_net, read gate 222.4 um from the clock pin
   [INFO FLW-0977] u_steer1\/u_macro clocked by clock_u_steer1_sram from clknet_leaf_11_clock_root_net, with the read gate, read gate 96.6 um from the clock pin
   clk    slow    u_steer0/u_macro                 1.091  against the register mean -0.446, against the earliest own read register -0.435

==========================  ============  ===========
Group, after the tree       Trial's tree  New tree
==========================  ============  ===========
SRAM read, setup            -0.206        +0.617
SRAM write, setup           +2.480        +3.898
SRAM write, hold (fast)     -0.017        +0.088
SRAM read, hold (fast)      +1.728        +1.558
Whole design, setup         -0.206        +0.403
SRAM offsets, slow corner   +0.103 to     -0.403 to
(earliest read register)    +0.381        -0.526
==========================  ============  ===========

The search (+0.403 ns) and the CORDIC (+0.479 ns) also read better on the new tree, with no change
of theirs, which shows how far a tree and its repair move a placed figure. The window that the
specification derives for the offsets (section *SRAM clocks of the grade*) and the review of the
change (*Design review*, section *Review of the SRAM clocks of the grade*, S1 to S3 fixed in
09df7df) followed.

Routed and signed off at 150 MHz without the RTL fixes
------------------------------------------------------

We routed that layout (``make flow-final GRADE=150``, 4 threads) and ran sign-off's grade
configuration on it in a scratch checkout (``signoff run signoff/lory_aoa_150.toml -j 6``, commit
deef18c, no hand-off views built):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 253 s
   PASS  clocks       16 of 16 items passed, 426 s
   PASS  drc          3 of 3 items passed, 2559 s
   ERROR faults       8 of 10 items passed, 192 s
           error abstract_without_pin: the command fails without the fault: ... build/handoff/lory_aoa.lef does not exist.
   ERROR record       0 of 1 items passed, 0 s
   figures: ... synth_cells=35815 ... power_mw=22.47 period_ns=6.667 setup_slack_ns=0.42949 hold_slack_ns=0.042523 ...
   SIGNOFF FAIL lory_aoa_150 (not signed off): 29 passed; failed: faults, record; not applicable: frozen, rebuilt, levels

The two faults need the hand-off views, which that checkout did not build, and the record had no
row for the grade. Every check of the layout passed at 6.667 ns, the clock slew included, so the
SRAM clocks alone took the grade's layout to timing closure.

RTL fixes
---------

Each group's fix is its own commit, with both benches passing 16 of 16 and no cycle moved. The
before column is commit 374d409, the after column the fix alone on 374d409.

=================  ========  ========  =========  =========  ========  =====================
Group              Placed,   Placed,   Tree,      Tree,      Commit    Worst path after the
                   before    after     before     after                tree, after the fix
=================  ========  ========  =========  =========  ========  =====================
Steering search    +0.433    +0.562    -0.028     +0.303     7772901   ``x_a[1]`` to
                                                                       ``imag_a[25]``, 26
                                                                       cells
CORDIC             +0.500    +0.339    +0.084     +0.510     6ea445f   ``x_reg[4]`` to
                                                                       ``turn_z``, 31 cells
Drift corrector    +0.633    +0.596    +0.429     +0.607     6ea445f   ``product[0]`` to
                                                                       ``phase_sum[31]``
Register file      +0.650    +1.421    +0.151     +1.314     486c922   ``tap_power[8]`` to
                                                                       ``floor_rejected``, 17
                                                                       cells
First-path finder  +0.516    +0.459    +0.320     +0.589     486c922   threshold's last step
=================  ========  ========  =========  =========  ========  =====================

Groups that a fix does not touch moved by up to 0.3 ns between these runs, and the tap accumulate
paths ranged from +0.437 to +0.811 ns placed with no change in their logic. A single placed figure
is therefore good to a few tenths of a nanosecond, and we read the fixes by their own group's
worst path and depth rather than by the whole design's slack. Release 1.2's ``o21ai_1`` on the
search's pair select is gone: the select now drives only the operand registers' inputs (72 cells,
each on one D pin, at most 20.5 fF), and weak cells in ``u_search`` driving 40 fF or more went from
69 to 39. The operand registers' own outputs now carry the fanout into the multipliers through
the repair's buffers, about 1.4 ns on the worst path.

The search's operand registers came out again at commit 530442e. With all three fixes the whole
run of commit 79fb0da put the floorplan at 55.2% of the L, outside the start of 54% +/- 1 point,
and ``u_search`` alone had grown by 8,385 um2 (run record *New base of release 1.4*). The rounding
register stays, and the layout's repair now buffers weak gates on wide fanouts (a 0.6 ns transition
limit in the layout's constraints, commit 6ecef09).

Integrated layout
-----------------

All three fixes and the SRAM clocks together (commit 79fb0da, ``make flow-final`` with the flow's
8 threads) routed with no DRC marker in the router's report, and the flow's final report gave:

.. code-block:: text

   [INFO FLW-0983] Setup worst slack 0.479 ns at the slow corner, 2.285 ns at the fast corner
   [INFO FLW-0984] Hold worst slack 0.069 ns at the fast corner, 0.206 ns at the slow corner

The SRAMs stood -0.366 to -0.495 ns from their earliest read registers at the slow corner and
-0.154 to -0.208 ns at the fast corner. The whole run of that commit is run record *Release 1.4
candidate*.

Not checked here: mutants, coverage and the clock gate checks of each fix alone, which the whole
run of the integrated RTL covers.
