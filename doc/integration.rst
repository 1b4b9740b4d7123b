Integration notes
=================

Lory-AOA is a hard block for the anchor chip's top level. It is an L-shaped macro with the
north-east quarter of its bounding box left to the receive front end's digital block. It takes its
supply from the chip's TopMetal2 straps and keeps its signals on Metal1 to Metal5.

Outline and notch
-----------------

The outline is derived in the specification, section *Outline*, from the area of the synthesized
netlist, and is frozen with the RTL at commit 9eef4b4 (same document, section *RTL freeze*). The
figures in these notes come from the routed layout of that RTL, built with the layout scripts of
commit ab204b1, unless another run is named.

==========================  ==================================================================
Item                        Value
==========================  ==================================================================
Bounding box                1,902.72 x 1,360.80 um, origin at the lower-left corner
Notch                       951.36 x 680.40 um, from (951.36, 680.40) um to the north-east
                            corner
Block area (the L)          1,941,916 um2
Layers used by the block    Metal1 to Metal5 for signals, TopMetal1 for supply, Metal5 for
                            supply over the upright SRAMs only
==========================  ==================================================================

The notch holds no cell, wire, grid or pin of ours. The abstract gives the bounding box as its size
and the L as its outline, with no obstruction over the notch (see *Hand-off views*).

Pins
----

Pins are 1 um long, on Metal2 on horizontal edges and on Metal3 on vertical edges, spread evenly
over these spans (pin centres):

============================================================  =====================================
Ports                                                         Edge and span
============================================================  =====================================
Beats, signs and markers (``rx_*``, ``sts_sign``, ``seg_*``)  Notch south edge, x from 961.44 to
                                                              1,191.36 um, and notch west edge, y
                                                              from 690.48 to 920.22 um, 39 pins
                                                              each
AHB (``ahb_*``) and angle record (``aoa_*``)                  South edge, x from 636.48 to
                                                              1,266.24 um
``clk``, ``rst_n``, ``hclk``, ``hresetn``, scan ports         West edge, y from 615.72 to 745.92 um
============================================================  =====================================

Routing reached every pin with no router marker, those of the rotated SRAMs included. The fallback
floorplan, which would have put the beat, sign and marker pins on the notch's west edge only, is
therefore not used. The
port budgets are given in the interface specification (*Lory-AOA interface*, section *Ports*).

Supply
------

* The supply pins are ``VDD`` and ``VSS`` on TopMetal1 vertical straps, 2.2 um wide, a pair every
  37.8 um over the L.
* The block's grid has no Metal5 straps over the rows, only over the upright SRAMs. The rails reach
  the TopMetal1 straps through via stacks.
* TopMetal2 belongs to the chip. We assume chip straps of TopMetal2 running horizontally across the
  block at a 150 um pitch for each net, connected to our straps by TopVia2 at every crossing. The
  IR analysis of the block feeds the grid at these crossings only.
* The limit of 3% static IR drop per rail is our share. The chip's grid and ours add, so the drop
  from the chip's supply to the TopMetal2 feed comes on top of it. The block's own drop was 0.058%
  (0.69 mV) in the first whole sign-off run, on the same grid in an earlier layout (commit
  6ac93f3), fed at 644 crossings.
* If the chip's TopMetal2 pitch differs from 150 um, the IR analysis of the block is run again at
  the real pitch.

Clocks and resets
-----------------

* ``clk`` runs at 133 MHz (7.518 ns) and ``hclk`` at 50 MHz (20 ns). They are asynchronous to each
  other. In shift mode both run at 25 MHz.
* The first whole sign-off run measured a mean ``clk`` latency of 1.421 ns from the pin to the
  registers at the slow corner, with 0.114 ns of skew. These figures come from an earlier layout
  (commit 6ac93f3). On the frozen RTL's layout the release run (commit 7a3e28a) measured 1.464 ns
  and 0.230 ns.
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
  620 flops each, and chain 8 is on ``hclk``, 79 flops. The chains are stitched by location, so
  their members change with each placement.
* ``scan_en`` selects shift and enables the clock gates. ``scan_mode`` bypasses the reset
  synchronizers, so the tester drives ``rst_n`` and ``hresetn`` directly and holds them high while
  shifting.
* Shift runs at 25 MHz on both clocks. The SRAM macros are not in the chains.

Hand-off views
--------------

``make handoff`` builds these views from the routed database into ``build/handoff``. They were built
from the layout of the frozen RTL.

===========  ==========================================================================================
View         Content
===========  ==========================================================================================
GDS          The block with the SRAM macros merged
Netlist      Final Verilog netlist with the scan chains stitched, without fill cells
LEF          Abstract whose SIZE is the bounding box, 1,902.72 x 1,360.80 um. OBS covers the L on
             Metal1 to TopMetal1 and the vias between them, and nothing over the notch. TopVia2 is left
             free for the chip's straps. The abstract is read back and its pins checked against the
             netlist's ports.
Liberty      Timing model at the slow corner (1.08 V, 125 C) and at the fast corner (1.32 V, -40 C,
             with the SRAMs at the PDK's -55 C model), each written by a timing run that reads only
             its own corner's libraries, from the functional constraints without ``set_driving_cell``
SPEF         Parasitics of the routed block, one file for each corner
SDC          One file for each mode, ``func`` and ``shift``, with the common constraints inlined
===========  ==========================================================================================

The views have these limits:

* Both SPEF files hold the same nominal extraction, because the PDK's extraction rules are nominal
  only. Sign-off scales the capacitance by 1.12 for its maximum and by 0.88 for its minimum, and
  the SPEF files carry neither.
* The SDC files still source the SDC procedures of the sign-off command for the port budgets,
  which count from the mean clock arrival at the block's registers. They therefore serve timing of
  the block's own netlist where those procedures are installed, and they are not constraints for
  the chip's top level.
