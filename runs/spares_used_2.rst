Spare checks with spares that keep their names
==============================================

The first version of the list of spares taken into use (run record *Spare checks with a list of
spares taken into use*) renamed each spare it took. Sign-off's frozen check counts a renamed cell
as one cell removed and one added, and the goals of a metal-only release are ``cells_added`` and
``cells_removed`` of 0. A spare taken into use now keeps its name, and the list, with the columns
``spare kind function x y``, is all that tells it from a free spare. The spare check of the final
report, the scan trace, the spare and utilization targets and the hand-off constraints check were
changed to match, and the edit step writes the new columns with places in three decimals.

Planted faults
--------------

The test of the first record was run again with the scripts of commit 7456a7c::

    python3 -B tests/review/spares_used.py --layout-exe $OPENROAD_EXE --base BASE --handoff HANDOFF --work WORK \
        --lef LEFS --models CELL_AND_SRAM_MODELS --libs SLOW_LIBERTY

Its small change now takes ``spare_finder0_sdfrbpq_0`` as a clocked and chained register,
``spare_finder0_nand2_0`` as a gate and ``spare_finder0_nand3_0`` as a nand2 with its third input
on the cluster's high tie, all under their own names. BASE held release 1.2's final DEF, netlist,
floorplan DEF, spare report and synthesized netlist from the mainline build, and its routed
database as the ECO stage had copied it. The placement log came from a rebuild of the mainline
whose chain lengths (624 or 625 on ``clk``, 79 on ``hclk``) equal the trace of the release's
netlist. F is a failed check, P a pass, and a check that does not cover a fault is expected to
pass.

==========================  ===========  =======  ====  ========
Variant                     Spare check  Targets  Scan  Hand-off
==========================  ===========  =======  ====  ========
Release, no list            P            P        P     P
Change, no list             F            P        F     P
Change with its list        P            P        P     P
Listed flop lost            F            F        F     P
Listed flop left free       F            P        F     F
Listed place wrong          F            F        P     P
List in the old format      F            F        F     F
Unlisted gate rewired       F            P        P     P
Unlisted flop clocked       F            P        F     F
Unlisted gate moved         F            P        P     P
Unlisted gate lost          F            F        P     P
Unlisted buffer resized     F            F        P     P
Listed flop unclocked       F            P        F     F
Listed flop out of chain    F            P        F     P
Listed gate moved           F            F        P     P
Listed gate turned          F            P        P     P
Listed gate resized         F            F        F     P
==========================  ===========  =======  ====  ========

Every verdict was the expected one. In the first run the turned gate also moved by its width,
because turning a cell in the database shifts its origin, so the targets failed it by place. The
test now puts the origin back, and the fault is the orientation alone. Some of the messages:

.. code-block:: text

    [INFO FLW-1314] Spare cells in the final layout: 345 kept, inputs on their ties, and 3 taken
      into use as listed, in place
    [ERROR FLW-1313] Spare cells in the final layout: 2 faults, such as
      {spare_finder0_sdfrbpq_0/SCE is tied or open, so the flop is out of its chain}
      {spare_finder0_sdfrbpq_0/SCD is tied or open, so the flop is out of its chain}
    FAIL spare_finder0_sdfrbpq_0, taken into use, is in no chain
    FAIL .../func_slow_handoff.tsv: spare_finder0_sdfrbpq_0/CLK is unclocked, but its flop is
      listed as taken into use

Release 1.3's change
--------------------

The same checks were run on the ECO stage's result for release 1.3 from the mainline build, which
takes 39 spares, one of them a flop. Its list, written by the edit step in the first columns, was
turned into the new ones for this run.

===============================  ============================  ================================
Check                            With the list                 Without the list
===============================  ============================  ================================
Spare check                      309 kept, 39 taken, in place  98 faults, inputs off their ties
Scan trace                       23 free spare flops, pass     A spare flop in a chain, fail
Spare and utilization targets    201 free spares, pass         240 spares, pass
Hand-off constraints, func slow  23 free clock pins, pass      23 spare clock pins, pass
===============================  ============================  ================================

With the list the utilization without the spares is 57.17%, leaving out only the 309 free spares
and ties, against 57.15% without all 348.

Without a list
--------------

Release 1.2's scripts (commit 3fa2840) and these were run without a list on the release and on
release 1.3's change. The spare check, the scan trace, the spare and utilization targets and the
hand-off constraints check printed the same text in each case.

Not covered
-----------

* Without the list the targets cannot tell a used spare from a free one, since the names and
  cells are the same, so a change run without its list passes them. The spare check and the scan
  trace still fail it.
* The hand-off check reads only the unclocked pins, so it passes a listed flop that is lost.
* The orientation is compared only by the final report's spare check, against the release's DEF.
* The hand-off check read ``check_setup`` under the ``func`` slow SDC without parasitics, not real
  hand-off views of a changed layout. The whole ECO flow (edit step, stage, final report, hand-off
  views, sign-off's frozen check) was not run with the new list.
