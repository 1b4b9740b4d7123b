Rebuilds from a kept build
==========================

Synthesis and the layout flow used to decide what to rebuild from file dates. A fresh checkout
gives every source file the date of the checkout, so a ``build/`` folder brought back from a
cache was older than all of its sources, and ``make flow-final handoff`` synthesized the design,
ran the whole layout and wrote every hand-off view again. On this design that takes 3 min 26 s
at 8 threads, for a layout that comes out identical.

Fix
---

Each stage now depends on a list of its inputs' SHA-256 hashes in ``build/`` instead of on the
inputs. Make computes the lists that a call needs and rewrites each only when it differs, so a list
keeps its date until an input's content changes. The lists are computed under ``make -n`` as
well. Built files in ``build/`` still follow their dates among themselves.

=======================================  ====================================  =====================
List                                     Inputs                                A change reruns
=======================================  ====================================  =====================
``build/synth/inputs.sha256``            synthesis script, RTL, ``func.sdc``,  synthesis
                                         ``common.sdc``
``build/flow/stamps/floorplan.sha256``   synthesized netlist, ``flow.sdc``,    the layout from the
                                         ``common.sdc``, ``config.mk``,        floorplan
                                         floorplan and placement scripts
``build/flow/stamps/cts.sha256``         clock scripts, timing report script   from the clock tree
``build/flow/stamps/route.sha256``       routing report script                 from global routing
``build/flow/stamps/final.sha256``       final report script                   from the final report
``build/flow/stamps/*_picture.sha256``   placed or final DEF, picture script   that picture
``build/flow/stamps/handoff_*.sha256``   constraints and hand-off scripts      those hand-off views
=======================================  ====================================  =====================

The layout's list holds the hash of the synthesized netlist, so a synthesis that writes the same
netlist stops there. The synthesis settings file (``build/synth/settings.txt``) works as before.
Two inputs are new: ``common.sdc``, which ``flow.sdc`` reads and which no rule named, now restarts
the layout, and the picture script redraws the pictures. The pictures are kept in ``runs/``,
where a checkout renews their dates, so they follow the hash of their DEF and a rerun that gives
the same DEF leaves them alone.

The Makefile's own rules have no source files among their prerequisites. The placed netlist is
written from the placed DEF, both in ``build/``. ``power-sources``, ``early``, ``placed-equiv``
and the scan checks are phony and run on every call (``power-sources`` took 0.8 s and wrote the
same file), so they were left as they are.

Runs
----

All runs used a copy of the complete build of commit d590027 and that commit's scripts with the
rules above, at the flow's own 8 threads. For each case the tree was unpacked with
``git archive`` and every file was touched, as a checkout does, before make was called.

.. code-block:: text

   $ make -n flow-final handoff          # old rules, fresh copy
   (synthesis; the flow's floorplan, place, do-cts, do-route, do-finish, do-gds; every hand-off view)

   $ time make flow-final handoff        # new rules, first call on the build without lists
   real    3m26.038s

   $ make -n synth flow-place flow-final handoff   # fresh copy over the kept build
   (11 hash commands, then: ls -l .../build/handoff/lory_aoa.gds ...)
   $ time make synth flow-place flow-final handoff
   real    0m0.720s

================================================  ==============================  ==========
Case                                              Steps that ran                  Time
================================================  ==============================  ==========
Old rules, fresh checkout (``make -n`` only)      synthesis, whole layout,        not run
                                                  every hand-off view
New rules, first call (no lists yet)              synthesis, whole layout,        3 min 26 s
                                                  every hand-off view
Fresh checkout over the kept build                none                            0.7 s
Comment line added to ``clock_report.tcl``        clock tree, routing, final      1 min 59 s
                                                  report, GDS, hand-off views
Comment line added to ``rtl/lory_tap.sv``         synthesis only                  18.0 s
================================================  ==============================  ==========

The clock tree took 24 s of the clock script case, global routing 20 s, detailed routing 10 s and
the final report 7 s. Its results match the run before it:

=================================  ====================  ====================
File or figure                     Before                After the clock rerun
=================================  ====================  ====================
``lory_aoa_final.def`` (SHA-256)   ``83c9812807396009``  ``83c9812807396009``
``4_cts.odb``                      ``ae3186c9a829016c``  ``ae3186c9a829016c``
``6_final.odb``                    ``a7e906a36147d9ad``  ``a7e906a36147d9ad``
``lory_aoa_slow.lib``              ``8f7de2677f9ac115``  ``8f7de2677f9ac115``
GDS, dates zeroed                  ``c12f90ab6a3baab9``  ``c12f90ab6a3baab9``
Setup WNS, slow (ns)               0.864                 0.864
Hold WNS, fast (ns)                0.054                 0.054
=================================  ====================  ====================

The GDS files differ only in the dates of their library and cell headers, so they were compared
with those fields zeroed. The first call with the new rules gave the same hashes as the build it
started from, so the flow repeats itself exactly at ``OR_SEED`` = 1 and 8 threads.

After the RTL comment, synthesis wrote a netlist with the same hash (``0447722d8d1c49f9``), the
floorplan list kept its content and date, and ``1_2_yosys.v`` and the final DEF kept their dates.
Both comments were then taken out again, which reran synthesis and the layout from the clock tree
(1 min 59 s) and gave the same final DEF once more.

Open points
-----------

- A build made before this change has no lists, so it reruns once in full (3 min 26 s).
- A list records the inputs as last seen by make, not as last built. An input that is changed
  and changed back with a make call in between, ``make -n`` included, leaves a newer list, so the
  stage still reruns once. A comment added to ``floorplan.tcl``, a ``make -n`` and the comment's
  removal cost a full layout (2 min 52 s).
- ``make -n`` lists synthesis without running it, so it computes the layout's list from the old
  netlist and cannot show whether the new netlist would rerun the layout.
- Between built files the dates still rule. A stage that reruns and writes an identical database
  still reruns the stages after it, as the hand-off views did in the clock script case.
- The tools, the stock flow scripts, the kit's files and make variables on the command line
  (other than the synthesis settings) are not in the lists, as before.
- A netlist change that does restart the layout was not run. ``make -n`` after a change of a
  floorplan script listed the whole layout, from the removal of ``build/flow/results`` to the GDS.
