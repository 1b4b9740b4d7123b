First whole sign-off run
========================

The first whole sign-off run read the routed layout of ``final_1`` (commit 6ac93f3 for the layout
scripts, 5d51fd2 for the configuration) and ran every check in both modes at the slow, typical
and fast corners. It took 38 minutes on 8 cores, of which DRC took the last 25.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 718 s
           fail registers: 89 of 5028 registers' next states differ from the RTL: u_drift.u_cordic.x_reg[0], ...
           note: 6 registers of the RTL have no partner: phasor_q[72], phasor_q[76], phasor_q[85], ...
           note: 6 registers of the final netlist have no partner: u_drift.phasor_x[4][13], ...
   PASS  drc          3 of 3 items passed, 2262 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lory_aoa (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed: bench, gate-level simulation, coverage, mutants, equivalence with the
synthesized netlist, structure, crossings, timing in both modes at all corners, electrical
rules, clocks, placement, routing, antennas, grid, power, IR drop, DRC and LVS.

Causes and fixes
----------------

- ``rtl``: the drift corrector kept its six corrected phasors in an unpacked array and drove the
  output ports from it combinationally. The RTL reading named six of those registers after the
  output net and the netlist after the array, so they could not be paired, and the CORDIC
  registers behind them stayed unproved. The phasors now live in the output registers
  themselves (commit 9eef4b4). The function is unchanged; the bench passes.
- A second layout run on that RTL hung four SRAM clock pins on leaves behind the bank's clock
  gates. The equivalence check found it (``A_CLK`` of ``u_cir0``, ``u_cir2``, ``u_cir4`` and
  ``u_cir5`` differ), because those SRAMs would only be clocked with beats. The clock script
  now traces each candidate leaf back to the root and refuses one behind a clock gate
  (commit ab204b1). On the third layout, ``equiv`` and ``rtl`` pass; 189 of 16,561 compare points
  in the CORDIC rest on 20,000 random cycles rather than a proof.
- ``record``: ``runs/signoff.csv`` did not exist yet. It is written by a run with ``--record``.

Figures
-------

=================================  =========
Figure                             Value
=================================  =========
Setup slack (func, slow)           +0.908 ns
Hold slack (fast)                  +0.037 ns
Clock latency / skew (clk, slow)   1.421 / 0.114 ns
Power (typical, workload)          29.6 mW
Static IR drop                     0.058% (0.69 mV)
Die                                1902.72 x 1360.80 um
Placed cells                       40,703
Logic cells (synthesis)            33,387
DRC, LVS, router violations        0, clean, 0
Lines / branches covered           99.2% / 98.5%
Mutants caught                     100% of 30, 75% of 20 in control logic
=================================  =========

The IR drop is small because the analysis feeds the grid at 644 points, wherever the chip's
TopMetal2 straps (assumed 150 um apart for each rail) cross our TopMetal1 straps. The grid has no
Metal5 straps over the rows (see the plan's grid section), and the drop still stays far under the
3% limit.
