Spare cells
-----------

Release 1.2 is a new base layout with the function of 1.1 and less power. It keeps 1.1's outline,
pins and pin order, and it carries spare cells, so that a later change can be made in the metal
and via layers alone. Release 1.1 could not be made so, since 1.0 has no spare cells (section
*Release 1.1*).

Mix and count
~~~~~~~~~~~~~

The spares are twelve clusters of the same 18 cells, 216 cells in all. The mix follows the cells
that the change of 1.1 added (section *ECO results*), which is the only change we have measured:

=============================================  =====  ===============================================
1.1 added                                      Cells  Spares of 1.2
=============================================  =====  ===============================================
Scan flops                                     24     24 ``sg13g2_sdfrbpq_1``
``a22oi``, load and read multiplexers          58     36 ``sg13g2_a22oi_1``, 24 ``sg13g2_mux2_1``
Inverters                                      29     36 ``sg13g2_inv_1``
``nand2``, ``nand3``, ``nand4``, ``nor2``,     32     24 ``sg13g2_nand2_1``, 24 ``sg13g2_nor2_1``
``nor4``
``o21ai``, ``a21o``                            20     24 ``sg13g2_o21ai_1``, 12 ``sg13g2_a21oi_1``
Buffers, clock leaf buffers                    9      12 ``sg13g2_buf_4``
Other                                          5
Total                                          177    216
=============================================  =====  ===============================================

A two-way load multiplexer takes one ``mux2`` where 1.1 used an ``a22oi`` and an inverter, so part
of the ``a22oi`` count goes to ``mux2``. Wider NAND and NOR gates are built from two-input gates
and inverters, because a spare of every width would leave most of them unused. ``buf_4`` serves as
a clock leaf buffer of up to 8 flops or as a buffer for a net at the fanout limit. Every cell is
in the kit's Liberty at the drive named. The pool is about 1.2 times 1.1's added cells, but a
change is made from the clusters near it: the register file, frame control and finder, which 1.1
changed, have 6 flops within 130 um of the register file's cluster and 10 within 350 um, against
the 24 that 1.1 needed. A change of that size in registers therefore still needs a base-layer
change, and the spares serve fixes of a few registers and some tens of gates.

Each cluster also holds its tie cells, whose outputs hold every spare input:

* ``RESET_B`` of the flops is tied high by one ``sg13g2_tiehi``, so the flops stay out of reset.
* The flops' ``CLK`` pins are tied low by a ``sg13g2_tielo`` of their own, so a spare flop is no
  clock sink and the tree builder leaves it alone.
* Every other input is tied low, by ``sg13g2_tielo`` cells of at most 8 loads each, the library's
  fanout limit. That takes six ties in a cluster.

Outputs stay open. A cluster is 18 cells and 8 ties, and the block has 216 spare cells and 96 ties.

Placement
~~~~~~~~~

The spares are created after global placement, once every unit's cells have a place, and are
legalized with the rest by detailed placement. Each cluster goes to the mean place of the cells
of its units. The tap bank, the largest unit, is split at the median x and the median y of its
cells into four quarters, each with a cluster. The cluster's box (about 30 x 20 um, four rows)
goes to the nearest point, in steps of 5 um round that mean, that lies in the core and clear of
the macros, their halos and channels, the gaps between macros and the notch.

In the layout of commit 9897189 every box landed on its mean place, within 6 um:

========  =======================  ================  ===================================
Cluster   Units                    Mean place (um)   Placed cells (um)
========  =======================  ================  ===================================
regs      ``u_regs``               (1142.5, 164.4)   (1120.3, 155.0) to (1156.3, 177.7)
frame     ``u_frame``              (1157.2, 286.4)   (1136.6, 275.9) to (1166.4, 294.8)
finder    ``u_finder``             (1437.6, 350.7)   (1423.7, 336.4) to (1452.0, 362.9)
drift     ``u_drift``              (993.3, 500.4)    (978.7, 487.6) to (1008.0, 510.3)
search    ``u_search``             (634.5, 282.2)    (617.3, 272.2) to (649.0, 291.1)
unload    ``u_unload``             (602.8, 622.7)    (583.7, 608.6) to (614.9, 631.3)
bridge    ``u_bridge``, ``u_mem``  (851.9, 350.6)    (834.2, 340.2) to (862.6, 359.1)
record    ``u_record``             (1138.4, 48.6)    (1119.4, 30.2) to (1153.9, 60.5)
bank0     ``u_bank``, south-west   (320.7, 640.0)    (299.5, 627.5) to (333.1, 653.9)
bank1     ``u_bank``, south-east   (729.3, 737.8)    (712.3, 729.5) to (747.8, 752.2)
bank2     ``u_bank``, north-west   (366.7, 1001.0)   (347.5, 986.6) to (379.7, 1016.8)
bank3     ``u_bank``, north-east   (732.9, 1016.7)   (716.6, 1001.7) to (745.9, 1024.4)
========  =======================  ================  ===================================

The spare cells, their ties and the tie nets carry dont_touch, except the tie nets of the flops'
clock pins, so that repair, buffer removal, the clock tree, antenna repair and fill leave them as
they are. The flow checks after detailed placement, after the clock tree and in the final report
that every spare of the placement report still stands, placed, with each input on a tie net of its
cluster, and stops otherwise. The placement report lists each cluster with its place and cells.

Names
~~~~~

========================================  =============================================
Object                                    Name
========================================  =============================================
Spare cell                                ``spare_<cluster>_<kind>_<n>``, such as
                                          ``spare_regs_nand2_0``
Kinds                                     ``sdfrbpq``, ``a22oi``, ``mux2``, ``inv``, ``nand2``,
                                          ``nor2``, ``o21ai``, ``a21oi``, ``buf4``
Tie cells                                 ``spare_<cluster>_tielo_<n>``,
                                          ``spare_<cluster>_tiehi_0``
Tie nets                                  ``spare_<cluster>_clock_0`` (flop clocks),
                                          ``spare_<cluster>_low_<n>``,
                                          ``spare_<cluster>_high_0``
========================================  =============================================

``<n>`` counts from 0 within the cluster, so ``get_cells spare_*`` finds every spare and
``get_cells spare_frame_*`` the frame control's cluster.

Use in a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change starts from the released routed database and keeps every cell where it is:

#. Find the spares nearest the logic to change, by name.
#. Clear dont_touch on each spare taken and on the tie nets of its inputs. The database refuses
   to disconnect a pin of a dont_touch cell or net.
#. Take each input off its tie net and join it to its new net. A tie cell left without loads
   stays in place, since removing it would change the base layers.
#. A spare flop taken into use gets its ``CLK`` from a leaf of its clock's tree with room under
   the fanout limit of 8 (or from the cluster's ``buf4`` as a new leaf), ``RESET_B`` from a copy
   of the reset, ``SCE`` from ``scan_en``, and joins the chain of the nearest flop of its clock
   right after it.
#. Rename every spare taken into use so that it no longer starts with ``spare_``. A name is no
   mask, and the scan checks and the spare counts then see it as logic.
#. Route incrementally: destroy the wires of every net whose pins changed, route them, refill and
   write the database, DEF, GDS and netlist as a new variant of the flow.

The base layers of the result must equal those of the release. The spare counts of the flow and
of ``make targets`` expect the release's mix, so a change must give them the spares that it took.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The spare cells take 3,397 um2 and their ties 697 um2, together 4,094 um2 or 0.21% of the L
(1,941,916 um2). ``make targets`` counts them apart from the logic cells: the synthesized netlist,
from which the logic cells are counted, holds no spare, and the spares are counted by kind in the
final layout. The routed utilization is bounded with the spares in.

==============================================  ===========================
Figure                                          Value
==============================================  ===========================
Utilization at the floorplan                    54.4% (54% +/- 1 point)
Utilization routed, with the spares             56.84% (at most 61.7%)
Utilization routed, without the spares          56.63%
Spare cells and ties kept in the final layout   216 and 96 of 216 and 96
Setup slack, slow corner, flow's extraction     +0.804 ns
Hold slack, fast corner, flow's extraction      +0.061 ns
Setup and hold slack, sign-off's extraction     +0.668 ns, +0.048 ns
``clk`` latency and skew, slow corner           1.313 ns, 0.272 ns
==============================================  ===========================

The figures come from commit 9897189 on the mainline RTL of 1.1's function (``make synth``, the
whole layout, ``make handoff`` and ``make targets`` for size, spares, utilization and outline),
and from sign-off run with only the checks equiv, size, structure, placement, constrained,
clocks, electrical and slack, which passed. The layout of commit c5a2744, on which the timing
checks ran, has the same final DEF. The die is 1,902.72 x 1,360.80 um, the frozen
outline; the netlist alone would size it 1,904.64 um wide at 54%. The abstract built from this
layout equals 1.1's in outline, pins and pin order, and differs in the antenna figures of its
pins, which follow the new routing.
