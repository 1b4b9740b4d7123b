Release 1.5
===========

Release 1.5 keeps the layout of release 1.4 and changes what is checked around it: shift mode
times ``scan_en``, the bench has the cases at the overrun bound and with one-beat segments and runs
faster, the clock gate checks assert that no reader takes read data after a cut read, and the
equivalence of each netlist is stated exactly. Two whole runs of ``make signoff`` on clean
checkouts with an empty ``build/`` decided it.

Whole run with the record
-------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` on commit fa7e9d8 (60 min 42 s, with the
continuous integration of another commit running beside it for its first 12 minutes) rebuilt the
layout and the views and ran both configurations. Both failed one check:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 312 s
           fail unlisted/shift: 12 crossings with no [[crossing]] entry: hresetn (asynchronous) to
           u_bridge.u_request_sync.stage (clk), rst_n (asynchronous) to u_ahb.u_core_reset.first (hclk).
   SIGNOFF FAIL lory_aoa_150 (not signed off): 30 passed; failed: crossings; not applicable: frozen, levels, record

With ``scan_en`` held at 1 the crossing search found nothing to search in shift mode. With it free,
the search takes it as 0 and follows the functional paths, where ``scan_mode`` bypasses the reset
synchronizers and ``rst_n`` and ``hresetn`` reach the reset pins of both halves. That is the test
mode as designed, so commit 98ad303 lists these crossings in both configurations for shift mode
alone, with scheme ``other`` and the bypass as the reason. ``signoff run ... --only crossings`` on
the same layout then passed 10 of 10 under each configuration. Every other check passed, and the
run wrote the recorded figures, of which only the endpoint counts changed (35,578 timed and 15,826
excepted, against 30,415 and 337).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7`` on a clean checkout of commit 9130409 with
an empty ``build/`` took 45 min 32 s:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 239 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  faults       14 of 14 items passed, 307 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lory_aoa_150: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS lory_aoa: 32 passed; not applicable: frozen, levels
   PASSED: 0 targets missed or unread

Both configurations passed with nothing pending, and ``make targets`` passed every target at both
clocks. The final DEF is release 1.4's (sha256 ``7b6c70763cbdacb6``). The rebuilt check found the
eleven views of ``handoff/lory_aoa_1.5*`` equal to those just built. Of these, the four ``shift``
SDCs are new and the other seven equal release 1.4's byte for byte.

* Shift mode: setup +2.021 ns at 150 MHz and +2.872 ns at 133 MHz (1.4: +2.525 and +3.376 ns),
  now on ``scan_en``'s bounded paths; hold +0.047 ns, as before. ``func`` is unchanged: +0.213 and
  +1.064 ns of setup, +0.047 ns of hold, power 23.00 and 20.61 mW, IR drop 0.067% and 0.060%,
  clock skew 0.187 ns and clock slew 63.9 ps.
* Bench 16 of 16 under each configuration. Coverage 99.856% of lines (1,389 of 1,391) and
  98.155% of branches (532 of 542), against 97.97% (531 of 542) at 1.4. Mutants 29 of 30 and 17 of
  20 in control logic, with two more proved equivalent, as at 1.4, and the same four survivors.
* Planted faults 14 of 14 under each configuration, among them the new ``reader_late_reset`` of
  the clock gate checks and the two faults that only a release plants.
* Sign-off's RTL check passes and again rests 218 of its 16,831 compare points on random cycles
  (34 in the CORDIC, 61 in the finder, 123 in the search). The project's own check proves the
  routed netlist of the same layout equal to the RTL with nothing open (run record *Equivalence of
  release 1.4's netlists*).
* The kit's extra DRC rules, which the release bars leave out, were not run again. They passed on
  release 1.4's build of the same DEF.

Equivalence
-----------

What proves each netlist of release 1.5 equal to the RTL. The netlists equal release 1.4's byte
for byte (run record *Equivalence of release 1.4's netlists*).

=============  ============================  ===========  ====================================  ============================
Netlist        Check                         Against      Points and verdict                    Run
=============  ============================  ===========  ====================================  ============================
Final          Sign-off's ``rtl``            RTL          16,613 of 16,831 proved, 218 on       release run, 9130409
                                                          random cycles with 0 differences;
                                                          PASS
Final          Sign-off's ``equiv``          Synthesized  all proved; PASS                      release run, 9130409
Placed         Our equivalence check         RTL          1,564 of 1,564 compared and proved,   ``make placed-equiv`` in CI,
                                                          EQUIVALENT, exit 0, 23 s              8c28101
Final          Our equivalence check         RTL          1,564 of 1,564 proved, exit 0, 31 s   ``make final-equiv``, 175ef94
=============  ============================  ===========  ====================================  ============================

Our check does not pair registers: it proves the outputs, SRAM inputs and clock gate inputs
equal under every input sequence with ``scan_en`` at 0, from any power-up state of the netlist.
Sign-off's ``rtl`` check pairs registers, and its 218 open points lie in the CORDIC (34), the
finder (61) and the search (123).

Bench time
----------

The simulator's own wall time of each run in the release run, with both configurations and their
other checks running side by side:

==========================================  ========  ========
Run (``+test=`` cases)                      150 MHz   133 MHz
==========================================  ========  ========
workload                                    2.18 s    2.23 s
frames and five floor cases                 2.98 s    2.98 s
offsets                                     1.24 s    1.25 s
saturate, gap_taken, gap_overrun            2.18 s    2.27 s
cordic, cordic_m6                           2.63 s    2.36 s
markers, antenna, floor_clear, floor_reset  3.14 s    3.82 s
schedule, frame_gap and two snapshot cases  2.34 s    2.14 s
noise, floor_top, thresholds, floor_stall   3.96 s    4.23 s
ahb                                         3.40 s    3.47 s
resets                                      2.83 s    3.22 s
ready, seed 1                               0.94 s    0.96 s
ready, seed 2, cordic_m6                    0.97 s    1.85 s
All twelve                                  28.8 s    30.8 s
==========================================  ========  ========

The release run of 1.4 took 32.9 s and 31.4 s. The whole run of fa7e9d8, on a more loaded
machine, took 30.1 s and 29.6 s. Both stay within the 32 s that we allow the bench at each clock,
against the 40 s that the design description declares. Not checked: a machine loaded beyond
``make signoff``'s own load.
