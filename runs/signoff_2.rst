Release run of make signoff
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 7a3e28a, with the RTL
frozen at 9eef4b4. It synthesized the design, built the layout to GDS, wrote the hand-off views,
ran the project's own checks (four-state reset check, scan shift on the placed and final
netlists, placed-design check) and then the whole sign-off run, which wrote
``runs/signoff.csv``. It took 39 minutes on 8 cores, DRC included.

.. code-block:: text

   PASSED: 0 failing checks
   PASS  clocks       16 of 16 items passed, 470 s
   PASS  ir           2 of 2 items passed, 790 s
   PASS  rtl          7 of 7 items passed, 1023 s
   SIGNOFF PASS lory_aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before this run
---------------

The run before it, on the layout of commit ab204b1, failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 453 s
           fail slew/func/typ_1p20V_25C: 166.19 ps (at most 150), u_bridge/bridge_read_data[0]$_DFFE_PP_/CLK; 11 of 5038 pins over

Every SRAM wrapper's nearest leaf already had eight loads, so the clock script had hung the SRAM
clock pins on other leaves of the free clock, 455 to 1,226 um away. The long wires slowed those
leaves' edges. The script now puts a buffer beside the wrapper's pin registers, fed from the
wrapper's own leaf, and moves the SRAM and the nearest wrapper register onto it, so the leaf keeps
its eight loads and no clock wire crosses the die (commit 7a3e28a). The SRAM clock pins now arrive
0.12 to 0.19 ns after the register mean at the slow corner, which the flow's hold repair covers.

=====================================  ================  ================
Figure                                 Layout ab204b1    Layout 7a3e28a
=====================================  ================  ================
Clock slew at register pins, typical   166.2 ps          59.4 ps
Setup slack, slow                      +0.80 ns (flow)   +0.784 ns
Hold slack, fast                       +0.088 ns (flow)  +0.049 ns
=====================================  ================  ================

Figures
-------

=================================  =====================================
Figure                             Value
=================================  =====================================
Setup slack, both modes            +0.784 ns (slow corner)
Hold slack, both modes             +0.049 ns (fast corner)
Clock latency, skew (``clk``)      1.464 ns, 0.230 ns
Port skew, clock slew              0.066 ns, 59.4 ps
Power on the workload (typical)    29.1 mW
Static IR drop                     0.050% (0.60 mV)
DRC, LVS, router, antenna          0 markers, clean, 0, 0
Placed cells, cell area            41,025, 661,548 um2
Utilization over the L             56.7% (cells and SRAMs)
Lines, branches covered            99.85%, 99.43%
Mutants caught                     100% of 30, 90% of 20 in control logic
Logic cells, registers             33,387, 5,038
=================================  =====================================

Tap accumulate paths, from the flow's final report on the same layout (nominal extraction): setup
+1.247 ns at the slow corner and +4.772 ns at the fast corner, hold +0.577 ns and +0.208 ns.

Not judged by this run: the pending row of the project's own (the locked cell count), the SPEF of
the hand-off views at separate corners (the kit's extraction rules are nominal), and the two
surviving mutants, which the bars allow and the specification lists.
