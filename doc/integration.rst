Integration notes
=================

Lory-AOA is a hard block for the anchor chip's top level. It is an L-shaped macro with the
north-east quarter of its bounding box left to the receive front end's digital block. It takes its
supply from the chip's TopMetal2 straps and keeps its signals on Metal1 to Metal5.

Outline and notch
-----------------

The outline is derived in the specification, section *Outline*, from the plan's area estimates.
The first synthesis replaces those estimates, and the figures below then change with them.

==========================  ==================================================================
Item                        Value (estimate before the first synthesis)
==========================  ==================================================================
Bounding box                1,879.68 x 1,345.68 um, origin at the lower-left corner
Notch                       939.84 x 672.84 um, x from 939.84 to 1,879.68 um, y from 672.84 to
                            1,345.68 um
Block area (the L)          1.897 mm2
Layers used by the block    Metal1 to Metal5 for signals, Metal5 and TopMetal1 for supply
==========================  ==================================================================

The notch holds no cell, wire, grid or pin of ours. The LEF abstract gives the bounding box as its
size and the L as its outline, and has no obstruction over the notch.

Pins
----

======================================================  ============================================
Ports                                                   Edge
======================================================  ============================================
Beats, signs and markers (``rx_*``, ``sts_sign``,       Inner edges of the notch, within about 250 um
``seg_*``)                                              of its corner (notch west edge on Metal3,
                                                        notch south edge on Metal2)
AHB (``ahb_*``) and angle record (``aoa_*``)            South edge between x = 596.48 and 1,283.20
                                                        um, on Metal2
``clk``, ``rst_n``, ``hclk``, ``hresetn``, scan ports   West edge between y = 595.42 and 770.26 um,
                                                        on Metal3
======================================================  ============================================

If the first floorplan has to use the fallback without rotated SRAMs, the beat, sign and marker
pins move to the notch's west edge only. The port budgets are given in the interface specification
(*Lory-AOA interface*, section *Ports*).

Supply
------

* The supply pins are ``VDD`` and ``VSS`` on TopMetal1 vertical straps, 2.2 um wide, a pair every
  75.6 um over the L.
* TopMetal2 belongs to the chip. We assume chip straps of TopMetal2 running horizontally across the
  block at a 150 um pitch for each net, connected to our straps by TopVia2 at every crossing. The
  IR analysis of the block feeds the grid at these crossings only.
* The limit of 3% static IR drop per rail is our share. The chip's grid and ours add, so the drop
  from the chip's supply to the TopMetal2 feed comes on top of it.
* If the chip's TopMetal2 pitch differs from 150 um, the IR analysis of the block is run again at
  the real pitch.

Clocks and resets
-----------------

* ``clk`` runs at 133 MHz (7.518 ns) and ``hclk`` at 50 MHz (20 ns). They are asynchronous to each
  other. In shift mode both run at 25 MHz.
* ``rst_n`` is asynchronous at the pin and is synchronized inside. Its pulse lasts at least 4
  ``hclk`` cycles, and ``clk`` runs for at least 3 cycles while it is low.
* ``hresetn`` is released synchronously to ``hclk``, as AMBA requires of the system, and meets the
  AHB input budget of 10 ns.
* Both clocks run while either reset is asserted. The two resets may be asserted and released in
  any order.
* In functional operation ``scan_en`` and ``scan_mode`` are held at 0.
* The other rules for the front end and software (``seg_offset`` lead, segment spacing, steering
  table load) are listed in the interface specification, section *Integration rules*.

Scan
----

* ``scan_in[8:0]`` and ``scan_out[8:0]`` carry nine chains. Chains 0 to 7 are on ``clk``, about 560
  flops each, and chain 8 is on ``hclk``, about 90 flops (estimates until the chains are
  stitched).
* ``scan_en`` selects shift and enables the clock gates. ``scan_mode`` bypasses the reset
  synchronizers, so the tester drives ``rst_n`` and ``hresetn`` directly and holds them high while
  shifting.
* Shift runs at 25 MHz on both clocks. The SRAM macros are not in the chains.

Hand-off views
--------------

The Makefile builds these views from the routed database.

===========  ==========================================================================================
View         Content
===========  ==========================================================================================
GDS          The block with the SRAM macros merged
LEF          Abstract with the L outline, the pins, and obstructions on Metal1 to TopMetal1 over the L
Liberty      Timing model at the slow corner (1.08 V, 125 C) and at the fast corner (1.32 V, -40 C,
             with the SRAMs at the PDK's -55 C model)
Netlist      Final Verilog netlist with the scan chains stitched
SPEF         Parasitics of the routed block, maximum RC for the slow corner and minimum RC for the fast
SDC          One file for each mode, ``func`` and ``shift``
===========  ==========================================================================================
