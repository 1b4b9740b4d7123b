Shift mode with scan_en timed
=============================

Up to release 1.4 both signed-off modes held ``scan_en`` by case analysis, at 0 in ``func`` and at
1 in ``shift``, so no path from the port was timed (review table, case D3). Timed once by hand
with the case analysis removed, those paths met with 20.5 ns of setup and 0.244 ns of hold, but
chain 8's flops on ``hclk`` had no port budget against their own clock.

Fix
---

``constraints/shift.sdc`` no longer holds ``scan_en``. The port keeps the tester's budget of the
shared part against ``clk`` (0 / 16 ns, 40% of the 40 ns shift period) and gets the same budget
against ``hclk`` with ``-add_delay``, so that every flop and clock gate is timed against its own
clock: setup at the slow corner and hold at the fast corner. A path from the ``clk`` budget to an
``hclk`` flop, or the reverse, is a crossing, and the crossing bounds of the shared part (one
``clk`` period from clock to clock) cannot carry a 16 ns port delay. So every path from the port
is bounded as a crossing that counts the port delay, as ``rst_n``'s path into the ``hclk`` half
already was: 16 ns plus one ``clk`` period, 22.667 ns at 150 MHz and 23.518 ns at 133 MHz. That
is tighter than the shift period, so on a path within one clock it makes the setup check stricter
and leaves hold alone. ``func`` is unchanged, and the modes stay ``func`` and ``shift``.

With the case analysis gone, ``shift`` also times the functional paths behind the scan
multiplexers at 40 ns with ``scan_mode`` at 1, which are the paths of capture. The crossings
between ``clk`` and ``hclk`` keep the bounds of the shared part there.

A first version bounded only the two crossing directions, with ``-from`` a clock and
``-through`` the port or the loads of its net. The timer applied them (+2.837 ns against the
22.667 ns bound on ``u_unload/cir_write_address[1]``, in a session of our own), but sign-off's
exceptions check found that they matched no path in any mode::

   FAIL  exceptions   2 of 3 items passed, 470 s
           fail paths: 2 of 13 exceptions match no path in any mode: set_max_delay at
           constraints/shift.sdc:40, set_max_delay at constraints/shift.sdc:41

The bound from the port alone passes it. A ``-through`` on the port's net (``get_nets scan_en``)
made OpenROAD stop with a segmentation fault in the search, so it was not tried further.

Figures
-------

``make scan-enable-paths`` reads the routed layout of release 1.4 (final DEF sha256
``7b6c70763cbdacb6``) with sign-off's slow and fast parasitics and the shift constraints, one
corner a session, and counts one path for each endpoint of ``scan_en``. Runs at commit a2c0bcc
(``signoff run ... --only timing`` into build/signoff/timing_150 and timing_133, then the target
on those folders):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Endpoints of ``scan_en`` in ``shift``
     - 1.4, 150 MHz
     - 1.5, 150 MHz
     - 1.4, 133 MHz
     - 1.5, 133 MHz
   * - Scan flops on ``clk`` (SCE)
     - 0
     - 5,049
     - 0
     - 5,049
   * - Clock gates' test enable (SCE)
     - 0
     - 35
     - 0
     - 35
   * - Scan flops on ``hclk``, chain 8 (SCE)
     - 0
     - 79
     - 0
     - 79
   * - Worst setup, slow corner
     - not timed
     - +2.021 ns
     - not timed
     - +2.872 ns
   * - Worst hold, fast corner
     - not timed
     - +0.199 ns
     - not timed
     - +0.199 ns

Worst paths: setup at ``u_unload/cir_write_address[1]`` (``clk``), +2.506 ns at
``u_record/u_gate`` and +3.585 ns at ``u_ahb/bridge_write_data[8]`` (``hclk``); hold at
``u_search/square_cross[13]``, +0.548 ns at ``u_cir2/u_read_gate`` and +0.262 ns at
``u_ahb/bridge_address[8]`` (``hclk``). Setup gains the 0.851 ns of the bound's longer period at
133 MHz. The target fails when ``scan_en`` reaches no endpoint or a slack is negative. On the
shift constraints of release 1.4 it gave ``SCAN_EN FAILED: 0 endpoints, 0 groups with negative
slack``.

Sign-off's timing group on the same layout (``signoff run signoff/lory_aoa_150.toml --only
timing``, 442 s, and the same under ``signoff/lory_aoa.toml``) passed every check:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 192 s
   PASS  constrained  19 of 19 items passed, 441 s
           note: timed by set_max_delay alone, with no port budget: scan_en
   PASS  exceptions   3 of 3 items passed, 441 s
   figures: period_ns=6.667 setup_slack_ns=0.21266 hold_slack_ns=0.046558 timed_endpoints=35578
            exceptions=12 excepted_endpoints=15826 max_delays_ns=46.001

The note says that the bound, not the port budget, sets the setup check of ``scan_en``'s paths,
which is as intended. Shift mode before and after, sign-off's figures (1.4's from its release run,
runs/signoff.csv for the endpoint counts, which cover both modes):

=========================  ===============  ===============  ===============  ===============
Shift mode                 1.4, 150 MHz     1.5, 150 MHz     1.4, 133 MHz     1.5, 133 MHz
=========================  ===============  ===============  ===============  ===============
Setup, slow corner         +2.525 ns        +2.021 ns        +3.376 ns        +2.872 ns
Hold, fast corner          +0.047 ns        +0.047 ns        +0.047 ns        +0.047 ns
Timed endpoints            30,415           35,578           30,415           35,578
Excepted endpoints         337              15,826           337              15,826
=========================  ===============  ===============  ===============  ===============

The worst setup of ``shift`` moved from ``rst_n``'s bounded path to ``scan_en``'s. The hand-off
SDCs of ``shift`` for both grades were written again by ``make handoff`` and compared with the
project's constraints on the routed layout within 5 ps (``handoff-sdc-check``). They are the only
views of release 1.5 that differ from 1.4's.

Excepted endpoints
------------------

Sign-off counts an endpoint once for each exception that covers it, over both modes, and its
timing audit lists the count of each exception at the slow corner. We read those lists from
``signoff run signoff/lory_aoa_150.toml --only timing`` on a build of release 1.4 (commit
e8910ad) and on a rebuild of release 1.5's layout (final DEF SHA-256 ``7b6c70763cbdacb6``, as
released) from the sources of commit 8411376. Both runs gave the figures of the table
above, 337 and 15,826. ``func`` is the same in both, 157 endpoints:

====================================================  ==========  ==========
Exception, ``func``                                   1.4         1.5
====================================================  ==========  ==========
``clk`` to ``hclk`` bound and its hold false path     33 + 33     33 + 33
``hclk`` to ``clk`` bound and its hold false path     40 + 40     40 + 40
``hresetn`` to ``clk`` bound                          1           1
``rst_n`` bound and its hold false path               5 + 5       5 + 5
====================================================  ==========  ==========

In ``shift`` the count goes from 180 to 15,669:

====================================================  ==========  ==========
Exception, ``shift``                                  1.4         1.5
====================================================  ==========  ==========
``clk`` to ``hclk`` bound and its hold false path     41 + 41     120 + 120
``hclk`` to ``clk`` bound and its hold false path     43 + 43     5,127 + 5,127
``hresetn`` to ``clk`` bound                          4           4
``rst_n`` to ``hclk`` bound                           8           8
``scan_en`` bound                                     none        5,163
====================================================  ==========  ==========

``scan_en`` reaches 5,163 endpoints, scan enables and clock gate test enables: 5,084 on ``clk``
and 79 on ``hclk``. Its own bound covers all of them. Because the port has a
budget against each clock, a path from it is also launched by the other clock, so the 5,084
``clk`` endpoints join the ``hclk`` to ``clk`` crossing (43 to 5,127) and the 79 ``hclk``
endpoints the ``clk`` to ``hclk`` crossing (41 to 120), each counted under the bound and under
its hold false path. That is 5,163 + 2 x 5,084 + 2 x 79 = 15,489 endpoints more, every one of
them a path from ``scan_en``. No other exception changed.

Not checked here: a capture mode at speed, which the specification does not ask for, and the
clock-selective bounds of the first version, which sign-off's exceptions check did not accept.
