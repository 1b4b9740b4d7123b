Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 17784b9 with an empty
``build/``, on 8 cores. It synthesized the design, built the layout to GDS and the hand-off views
(with their SDC check), ran our own checks (four-state reset check, scan shift on the placed and
final netlists, placed-design check, clock gate checks, mutant proofs), the whole sign-off run with
the release bars and all seven planted faults, and ``make targets``. It took 30 min 35 s.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 197 s
   PASS  clocks       16 of 16 items passed, 466 s
   PASS  drc          3 of 3 items passed, 866 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 1069 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 147 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lory_aoa: 32 passed; not applicable: frozen, levels
   PASSED: 0 targets missed or unread

The sign-off command refuses to write the record in a release run, so ``runs/signoff.csv`` is the
record of the whole run of commit e5adc5e (run record *Closure runs*), and this run's figures lie
within 2% of it. The release rebuilt that layout exactly: the final DEF has the same SHA-256
(``b9ffd1167880469d``), and the committed abstract and Liberty models equal the ones just built.

Each planted fault failed its check:

========================  ===========================================================
Fault                     Caught by
========================  ===========================================================
``unreset_valid``         four-state reset check, ``RESET XCHECK FAILED``
``abstract_without_pin``  abstract check, a port of the netlist without a pin
``cut_scan_chain``        scan shift on the final netlist, ``SCAN SHIFT FAILED``
``placed_cell_in_notch``  placed-design check, ``FAIL placed_notch_cells``
``floorplan_too_wide``    ``make targets``, ``FAIL floorplan_utilization``
``routed_cell_in_notch``  ``make targets``, ``FAIL notch``
``early_core_reset``      bench, the reset-order assertion in ``lory_reset_sync``
========================  ===========================================================

Figures
-------

=============================================  =========================================
Figure                                         Value
=============================================  =========================================
Setup slack, slow corner                       +0.712 ns (``func``), +2.959 ns (``shift``)
Hold slack, fast corner, both modes            +0.058 ns
Tap accumulate paths, setup, slow and fast     +1.125 ns, +4.787 ns (both modes at 7.518 ns)
Tap accumulate paths, hold, slow and fast      +0.609 ns, +0.206 ns
Clock latency and skew (``clk``, slow)         1.520 ns, 0.244 ns
Port skew, clock slew                          0.069 ns, 61.4 ps
Power on the workload, typical corner          29.5 mW
Static IR drop                                 0.047% (0.56 mV)
DRC, LVS, router markers, antenna              0, clean, 0, 0
Die area                                       2,589,221 um2 (goal at most 2,590,000)
Logic cells, utilization over the L            33,387, 54.2% at the floorplan, 56.8% routed
=============================================  =========================================

Before and after the closure work:

=======================================  ======================  ======================
Figure                                   First release, 7a3e28a  Release 1.0, 17784b9
=======================================  ======================  ======================
Setup slack, slow corner                 +0.784 ns               +0.712 ns
Hold slack, fast corner                  +0.049 ns               +0.058 ns
Tap paths, setup, slow corner            +1.247 ns (flow)        +1.125 ns (sign-off)
Shapes in the notch                      not checked             0
Pending rows                             1                       0
Planted faults                           0                       7
=======================================  ======================  ======================

Not run or not checked by this run:

- The kit's extra DRC rules, which sign-off leaves out of a release of this size. They ran in the
  whole run of commit e5adc5e on the same layout (862 rules, 0 markers).
- Metal density, which sign-off does not check. The block has fill cells but no metal or Activ
  fill, which is left to the chip's top-level fill. The kit's density deck (``run_drc.py
  --density_only``, 12.6 minutes) on the release GDS reports only minimum-density rules: the global
  minimum of Activ (AFil.g), Metal1 to Metal5 (M1.j to M5.j), TopMetal1 (TM1.c) and TopMetal2
  (TM2.c), and the minimum coverage in 800 x 800 um windows of Activ (AFil.g2, 5 windows) and of
  Metal1 to Metal5 with filler (M1Fil.h 8, M2Fil.h to M5Fil.h 12 windows each). No maximum-density
  rule is violated.
- The typical corner in ``make targets``, and a capture mode for scan, which the constraints do not
  define.
