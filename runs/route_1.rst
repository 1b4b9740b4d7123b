Routing, run 1
==============

The first routing of the design, on the tree of clock tree run 1, made on 2026-12-20 with
``make flow-route`` at 8 threads. Global routing with its repairs took 9 s, detailed routing
with antenna repair 7 s and fill cells under 1 s.

Settings
--------

Signals and clocks use Metal2 to Metal5, with Metal1 only for pin access. The global router
takes 65% of Metal2's capacity off, 50% of Metal3's and 15% of Metal4's and Metal5's, so that
Metal2 keeps room for the cells' pin access and the SRAM pins. Tracks follow the cells' grid
(0.48 um by 0.42 um). Fill cells are ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``, without decap
cells.

Results
-------

The first global routes overflowed by 2,152 tracks on 1,173 gcell edges. Eight rip-up rounds
brought that to none. The fullest gcell, at (749, 274) um, is at 99% of what detailed routing
can fill. Usage after derating was 37% on Metal2, 31% on Metal3, 28% on Metal4 and 20% on
Metal5, for 2.87 m of global wire.

Repairs at global routing added 224 buffers for slew and capacitance, resized 555 cells for
setup and added 44 hold buffers.

.. code-block:: text

   [INFO FLW-0983] Setup worst slack 0.944 ns at the slow corner, 2.920 ns at the fast corner
   [INFO FLW-0984] Hold worst slack 0.101 ns at the fast corner, 0.224 ns at the slow corner
   [INFO FLW-0985] Tap accumulate paths at the slow corner: setup 0.967 ns, hold 0.606 ns
   [INFO FLW-0985] Tap accumulate paths at the fast corner: setup 4.647 ns, hold 0.220 ns

Detailed routing started from 616 markers and ended with none. During it, 98 nets broke the
antenna rules; 102 layer jumps and 7 diodes mended them, and the check after routing finds no
net and no pin in violation. No signal wire lies on TopMetal1 or TopMetal2.

==============================  ================  ================
Figure                          After the tree    After routing
==============================  ================  ================
Cells (without fill)            40,428            40,703
Cell area (um2)                 659,456           661,821
Cells and SRAMs over the L      56.5%             56.7%
Global routing overflow         not routed        0
Detailed routing markers        not routed        0
Antenna violations              not routed        0
Setup WNS, slow (ns)            0.815             0.944 (global routes)
Hold WNS, fast (ns)             0.100             0.101 (global routes)
==============================  ================  ================

Not checked
-----------

- Antenna checks read the technology LEF's rules and the SRAMs' LEF values. The kit's own
  antenna deck was not run.
- DRC and LVS of the GDS were not run here.
