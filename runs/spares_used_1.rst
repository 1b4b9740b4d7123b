Spare checks with a list of spares taken into use
=================================================

The spare checks were run on release 1.2's files (commit 3fa2840's build) and on a small change of
that layout made for this test only: ``spare_finder0_sdfrbpq_0`` became ``u_finder/eco_floor_3``,
clocked from the leaf of the nearest clocked finder flop and put into that flop's chain before it,
and ``spare_finder0_nand2_0`` became ``u_finder/eco_floor_cmp`` with both inputs on finder nets.
The change was made on the released database in a layout session
(``tests/review/spares_used_eco.tcl``), which also wrote its DEF and netlist and ran the final
report's spare check. ``tests/review/spares_used.py`` drives the variants and runs the scan trace,
the spare target of ``make targets`` and the hand-off constraints check on each::

    python3 -B tests/review/spares_used.py --layout-exe $OPENROAD_EXE --base BASE --handoff HANDOFF --work WORK \
        --lef LEFS --models CELL_AND_SRAM_MODELS --libs SLOW_LIBERTY

The hand-off check read the findings of ``check_setup`` from a timer session on each netlist
under the release's ``func`` slow hand-off SDC, without parasitics, beside the release's slack
lines. It was not run on real hand-off views of a changed layout. F is a failed check, P a pass.
Where a check does not cover a fault it is expected to pass.

========================  ===========  =======  =========  ==========
Variant                   Spare check  Targets  Scan       Hand-off
========================  ===========  =======  =========  ==========
Release, no list          P            P        P          P
Change, no list           F            F        P          P
Change with its list      P            P        P          P
Listed flop missing       F            F        F          F
Listed place wrong        F            F        P          P
List without x and y      F            F        F          F
Unlisted gate rewired     F            P        P          P
Unlisted flop clocked     F            P        F          F
Unlisted gate moved       F            P        P          P
Unlisted gate lost        F            F        P          P
Unlisted buffer resized   F            F        P          P
Listed flop unclocked     F            P        F          F
Listed gate moved         F            F        P          P
Listed gate resized       F            F        F          P
========================  ===========  =======  =========  ==========

Every verdict was the expected one. Some of the messages:

.. code-block:: text

    [ERROR FLW-1313] Spare cells in the final layout: 1 faults, such as {spare_regs0_inv_1 is
      sg13g2_inv_1 at (1110.240, 151.200) um MX, spare_regs0_inv_1 was sg13g2_inv_1 at
      (1109.280, 151.200) um MX in the released layout}
    FAIL u_finder/eco_floor_3, spare spare_finder0_sdfrbpq_0 taken into use, is on no clock
    FAIL .../func_slow_handoff.tsv: 23 spare flop clock pins unclocked, expected 22 (24 less 2
      taken into use)

Without the list the scan trace and the hand-off check count no spare, as in the release, so
they pass on the changed layout. Only the final report's spare check sees an unlisted spare that
was rewired or moved, and it needs the release's DEF for the places. The list's places are those
of the release, so a list whose places are wrong and a cell that moved are told apart only by the
messages. The orientation is compared with the release's DEF, not with the list. The whole flow
of a change (edit step, incremental routing, final report, hand-off views) was not run with a
list.
