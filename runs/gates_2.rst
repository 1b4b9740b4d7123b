Clock gate checks: read data taken after a cut read
===================================================

The clock gate checks (``make gate-checks``) compare the read data register of every SRAM wrapper
with a free-running copy. Since release 1.3's function they skip that compare after a core reset
cuts a read at the macro, until the wrapper's next read, because the gated register misses the
cut word and keeps the one before it (run record *Clock gate checks with release 1.3's function*).
That record argued that no unit takes the stale word in this gap, since every reader is reset and
reads again. Nothing checked the argument, so a reader that took the stale word would have passed.

The checks now assert it. In every cycle of a gap, no unit may load that wrapper's read data. Each
reader is judged on its own load condition in the RTL: ``word_arrives`` in the finder,
``word_arrives`` in ``READ`` in the drift corrector, ``finish`` of an SRAM access in the bridge and
``word_arrives`` in the search. The wrapper is the one that the return stage of memory access
selects in that cycle. The specification gives the table of readers (section *Modes and clock
gates*). Each load in a gap prints a ``REVIEW CHECK ERROR`` line and counts in the errors of the
``REVIEW CHECKS`` line, which now also gives the reads cut, the gap cycles, the errors of this rule
and the loads checked for each reader. We made no RTL change.

Planted fault
-------------

``tests/faults/reader_late_reset.patch`` gives the finder and memory access a reset synchronizer of
their own after ``rst_core_n``, so that both enter reset two edges after the rest of the core. The
finder then still loads the word of the read that the reset cut. The markers run's bench passes
with the fault, and every shadow compare stays at 0. Only the new rule fails (sign-off's faults
check at commit 46e3038, ``signoff run signoff/lory_aoa.toml --only faults``, folder
build/signoff/faults_gap_133):

.. code-block:: text

   +test=markers,antenna,floor_clear,floor_reset | exit 1 | BENCH PASS | REVIEW CHECKS: 2 errors; ...
     reads cut by a reset 2 (gap cycles 3598), read data taken in a gap 2 errors (takes checked:
     finder 1920, drift corrector 182, bridge 8266, search 5376)
   REVIEW CHECK ERROR at 2121226.3 ns: u_finder takes u_cir1 read data in the gap after a cut read
   REVIEW CHECK ERROR at 2142923.2 ns: u_finder takes u_cir1 read data in the gap after a cut read
   reader_late_reset: the command exited with 2 and printed 'read data in the gap after a cut read'

The same check of the 150 MHz configuration (build/signoff/faults_gap_150) runs the case at
6.667 ns, where the two resets cut reads of other antennas. Its clean copy passed with 0 errors
and 3,462 gap cycles, and the fault gave:

.. code-block:: text

   REVIEW CHECK ERROR at 1935160.3 ns: u_finder takes u_cir5 read data in the gap after a cut read
   REVIEW CHECK ERROR at 1954644.2 ns: u_finder takes u_cir2 read data in the gap after a cut read

The fault stands in both sign-off configurations as ``reader_late_reset``. Its command runs only
the floor_reset run of the gate checks (``GATE_RUNS=floor_reset``), at 6.667 ns in the 150 MHz
configuration (``GATE_PLUSARGS=+period_ns=6.667``), and passes on a clean copy. Run by hand on a
patched copy of commit 83a41c7 at both clocks, it printed the same lines.

Passing run
-----------

All twelve runs of ``make gate-checks`` at commit 83a41c7 pass with 0 errors. Their summary lines
equal those of commit 13f3032, before the rule also failed on an unknown load condition or wrapper.
The markers run holds both cuts:

.. code-block:: text

   +test=markers,antenna,floor_clear,floor_reset | exit 0 | BENCH PASS | REVIEW CHECKS: 0 errors; ...
     reads cut by a reset 2 (gap cycles 3598), read data taken in a gap 0 errors (takes checked:
     finder 1916, drift corrector 182, bridge 8266, search 5376)
   runs failing: 0

====================================  ======================  ======================
Figure                                Commit b793f7f          Commit 83a41c7
====================================  ======================  ======================
Runs passing                          12 of 12                12 of 12
Errors                                0                       0
Reads cut by a reset                  2                       2
Gap cycles with the loads checked     none                    3,598
Loads checked, all runs               none                    finder 14,025, drift
                                                              corrector 1,110, bridge
                                                              65,438, search 35,072
``make gate-checks``, 4 threads       2 min 8 s               2 min 11 s
====================================  ======================  ======================

Left unchecked
--------------

* Both cuts fall on ``u_cir1`` at 7.518 ns, and on ``u_cir5`` and ``u_cir2`` at 6.667 ns, where
  only the floor_reset run was made with the checks. No run cuts a steering read, so the search and
  the bridge's steering reads have never had a gap to look at. Only the finder's load was seen
  failing the rule.
* The failure on an unknown load condition or wrapper was seen once, on a scratch copy of the
  checks that forced the search's and the finder's load conditions and the CIR port's select to
  unknown for a cycle of the ready run. That copy was not kept.
* The rule takes the wrapper from the return stage's own selects (``post_antenna[2]``,
  ``bridge_antenna[2]`` and ``bridge_steer[2]``). A fault in those selects is not what it looks for.
* The second sign-off bench, which binds the checks into the flattened design of the mutation runs,
  does not hold the rule, because it reads nets inside ``dut``. Its markers and antenna run cuts no
  read.
* The faults check ran with ``--only faults`` on a build folder without a layout, so the six faults
  that need one ended in errors there. The whole sign-off run was not made.
