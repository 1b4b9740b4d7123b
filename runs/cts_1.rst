Clock tree, run 1
=================

The first clock tree of the placed design (``WINDOW_TAPS`` = 24, 39,198 cells), made on
2026-12-20 with ``make flow-cts`` at 8 threads. The stage took 15 s, the flow from the netlist
through the tree 1 min 40 s.

Cause
-----

A trial tree built on the same placement with the stock settings (leaves of at most 8 sinks,
nothing else) gave each SRAM a short branch of its own. The SRAM clock pins then arrived 0.58 to
0.84 ns before the mean of the registers at the slow corner, and 0.24 to 0.38 ns before it at the
fast corner. The SRAMs' pin registers sit on the register tree, so every path into and out of a
macro carried an offset that no constraint asked for and that any later change of the tree
could move.

Fix
---

``flow/clock_prepare.tcl`` takes the eight SRAM clock pins off ``clk`` before the tree is built
and puts a root buffer (``clock_root``) at the mean place of the tap bank's registers, at (558,
858) um, so that the trunk runs from the west-edge pin to the bank and the tree grows from
there. ``flow/clock_finish.tcl`` joins each SRAM clock pin to the nearest leaf that clocks its
own wrapper's registers and still has fewer than 8 loads (64 to 156 um from the pin), reads the
constraints again with the tree in place (port budgets from the mean arrival), and repairs setup
and hold with a hold margin of 0.1 ns. The clock-gated branches (four bank quarters, the bank's
read port, the history and the drift corrector) got trees of their own behind their gates.

.. code-block:: text

   [INFO FLW-0976] u_cir0\/u_macro clocked from leaf clknet_leaf_103_clock_root_net (wrapper), 112.5 um away
   [INFO FLW-0983] Setup worst slack 0.815 ns at the slow corner, 2.757 ns at the fast corner
   [INFO FLW-0984] Hold worst slack 0.100 ns at the fast corner, 0.242 ns at the slow corner
   [INFO FLW-0985] Tap accumulate paths at the slow corner: setup 1.113 ns, hold 0.620 ns
   [INFO FLW-0985] Tap accumulate paths at the fast corner: setup 4.708 ns, hold 0.229 ns

Clock arrival from ``flow/clock_report.tcl``, with placement parasitics:

=====  ======  =====================  ==========  ====================================
Clock  Corner  Register mean (ns)     Skew (ns)   SRAM pins against the mean (ns)
=====  ======  =====================  ==========  ====================================
clk    slow    1.447                  0.072       -0.006 to +0.038
clk    fast    0.689                  0.072       -0.006 to +0.041
hclk   slow    0.782                  0.002       none
hclk   fast    0.388                  0.005       none
=====  ======  =====================  ==========  ====================================

Before and after
----------------

All three were built and repaired on the same placement. The last column is this run.

============================  ==================  ====================  ====================
Figure                        Stock tree          SRAMs on the leaves   Flow: root at bank
============================  ==================  ====================  ====================
SRAM clock, slow (ns)         -0.84 to -0.58      -0.01 to +0.06        -0.01 to +0.04
Register mean, slow (ns)      1.546               1.365                 1.447
Register skew, slow (ns)      0.065               0.099                 0.072
Setup WNS, slow (ns)          0.780               0.926                 0.815
Hold WNS, fast (ns)           0.100               0.100                 0.100
Hold buffers                  396                 786                   767
Cell area (um2)               654,350             660,202               659,456
============================  ==================  ====================  ====================

The worst setup path of the flow's run is the crossing bound from ``scan_mode`` into
``u_ahb/state[1]``, which starts at the mean clock arrival, so a longer trunk costs it the
difference in latency (0.08 ns). Functional mode holds ``scan_mode`` at 0, so sign-off does not
see this path. The worst register path (``u_search/beam_i[28]``) has 0.962 ns.

Open points
-----------

- Hanging the SRAMs on the leaves doubles the hold buffers (about 370 more), nearly all at the
  SRAM data, address and enable pins, whose hold times at the fast corner exceed the pin
  registers' clock-to-output delay.
- The flow's own metrics for this stage are written before the hook runs, so they show the
  tree without the SRAMs and before repair (a hold slack of -1.23 ns and a "skew" of 1.27 ns
  that counts the clock gates). The figures above come from the hook's reports.
