Final layout, run 1
===================

The routed layout of routing run 1, extracted and streamed on 2026-12-20 with
``make flow-final`` at 8 threads. The final report with extraction took 10 s and the GDS merge
15 s. From a clean work folder, ``make flow-final`` ran from the netlist to the GDS in 1 min 45 s
and wrote the same DEF, byte for byte.

Outputs
-------

- ``build/flow/lory_aoa_final.def``, written from the final database before extraction.
- ``build/flow/lory_aoa_final.gds``, merged from that DEF with the kit's and the SRAMs' GDS.
- ``build/flow/lory_aoa_final.v``, the netlist without fill cells.
- ``runs/lory_aoa.png``, with cells, macros and the clock tree's wires.

Timing
------

The flow extracts the routed wires once with its own rules and times both corners on them.
Sign-off extracts again, with maximum RC at the slow corner and minimum RC at the fast one, and
times both modes. We ran its slack, electrical and clock checks on the final DEF:

.. code-block:: text

   signoff run signoff/lory_aoa.toml -j 8 --only slack,electrical,clocks --out build/signoff/backend

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 126 s
   PASS  slack        42 of 42 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 251 s
   figures: period_ns=7.518 setup_slack_ns=0.908 hold_slack_ns=0.036953

===================================  ============  ============
Figure (ns)                          Flow          Sign-off
===================================  ============  ============
Setup WNS, slow                      0.968         0.908
Setup TNS, slow                      0             0
Hold WNS, fast                       0.053         0.037
Hold TNS, fast                       0             0
Tap accumulate setup, slow           1.095         not reported
Tap accumulate setup, fast           4.705         not reported
Tap accumulate hold, slow            0.597         not reported
Tap accumulate hold, fast            0.216         not reported
clk register mean latency, slow      1.331         1.421
clk register skew, slow              0.129         0.114
clk port registers off mean, slow    0.036         0.033
hclk register mean latency, slow     0.709         0.756
===================================  ============  ============

The worst setup path at sign-off runs from ``u_drift/state[1]`` to
``u_drift/u_cordic/x_reg[17]``, and the worst hold path from ``u_cir0/read_pin`` into the SRAM's
``A_REN``. Clock slew at the register pins is at most 78.5 ps at the typical corner. The SRAM
clock pins lie within 0.028 ns of the register mean at the slow corner and 0.014 ns at the
fast corner.

Open points
-----------

- Hold at sign-off keeps 37 ps. The flow repairs hold to 0.1 ns on estimated wires, and the
  extracted fast corner takes 47 ps (flow) to 63 ps (sign-off) of that back.
- Only the slack, electrical and clock checks of sign-off were run. Placement, routing,
  antenna, grid, IR drop, DRC and LVS of this layout were not.
- The final DEF leaves out the notch's routing obstructions, which the flow removes before
  writing it. The notch holds no cell and no wire of ours.
