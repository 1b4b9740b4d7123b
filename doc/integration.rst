Integration notes
=================

Lory-AOA is a hard block for the anchor chip's top level. It is an L-shaped macro with the
north-east quarter of its bounding box left to the receive front end's digital block. It takes its
supply from the chip's TopMetal2 straps and keeps its signals on Metal1 to Metal5.

Outline and notch
-----------------

The outline is derived in the specification, section *Outline*, from the area of the synthesized
netlist. The figures below are those of the first layout run (commit e633b6f), which went through
detailed placement.

==========================  ==================================================================
Item                        Value
==========================  ==================================================================
Bounding box                1,906.56 x 1,360.80 um, origin at the lower-left corner
Notch                       953.28 x 680.40 um, x from 953.28 to 1,906.56 um, y from 680.40 to
                            1,360.80 um
Block area (the L)          1.946 mm2
Layers used by the block    Metal1 to Metal5 for signals, TopMetal1 for supply, Metal5 for
                            supply over the upright SRAMs only
==========================  ==================================================================

The notch holds no cell, wire, grid or pin of ours. The LEF abstract is to give the bounding box as
its size and the L as its outline, with no obstruction over the notch.

Pins
----

Pins are 1 um long, on Metal2 on horizontal edges and on Metal3 on vertical edges, spread evenly
over these spans (pin centres in the first layout run):

============================================================  =====================================
Ports                                                         Edge and span
============================================================  =====================================
Beats, signs and markers (``rx_*``, ``sts_sign``, ``seg_*``)  Notch south edge, x from 963.36 to
                                                              1,193.28 um, and notch west edge, y
                                                              from 690.48 to 920.22 um, 39 pins
                                                              each
AHB (``ahb_*``) and angle record (``aoa_*``)                  South edge, x from 636.48 to
                                                              1,270.08 um
``clk``, ``rst_n``, ``hclk``, ``hresetn``, scan ports         West edge, y from 615.72 to 745.92 um
============================================================  =====================================

Routing has not been run. If it fails at the pins of the rotated SRAMs, the fallback floorplan
moves the beat, sign and marker pins to the notch's west edge only. The port budgets are given in
the interface specification (*Lory-AOA interface*, section *Ports*).

Supply
------

* The supply pins are ``VDD`` and ``VSS`` on TopMetal1 vertical straps, 2.2 um wide, a pair every
  37.8 um over the L.
* The block's grid has no Metal5 straps over the rows, only over the upright SRAMs. The rails reach
  the TopMetal1 straps through via stacks. This departs from the plan's grid, which meshed the
  TopMetal1 straps with Metal5 straps over the rows, and stays open until the IR analysis of the
  grid as built has run.
* TopMetal2 belongs to the chip. We assume chip straps of TopMetal2 running horizontally across the
  block at a 150 um pitch for each net, connected to our straps by TopVia2 at every crossing. The
  IR analysis of the block feeds the grid at these crossings only.
* The limit of 3% static IR drop per rail is our share. The chip's grid and ours add, so the drop
  from the chip's supply to the TopMetal2 feed comes on top of it. The block's own drop is to be
  measured.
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

* ``scan_in[8:0]`` and ``scan_out[8:0]`` carry nine chains. Chains 0 to 7 are on ``clk``, 619 or
  620 flops each in the first layout run, and chain 8 is on ``hclk``, 79 flops. The chains are
  stitched by location, so their members change with each placement.
* ``scan_en`` selects shift and enables the clock gates. ``scan_mode`` bypasses the reset
  synchronizers, so the tester drives ``rst_n`` and ``hresetn`` directly and holds them high while
  shifting.
* Shift runs at 25 MHz on both clocks. The SRAM macros are not in the chains.

Hand-off views
--------------

These views are to be built by the Makefile from the routed database. Routing has not been run,
so none of them exists yet.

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
