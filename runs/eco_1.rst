ECO of release 1.1
==================

Release 1.1 adds ``DETECT.floor`` to the released layout of 1.0 as a functional ECO (specification,
section *Release 1.1*). The ECO stage reads 1.0's routed database, the patched RTL's synthesized
netlist and 1.0's final netlist. Its edit step found 24 new registers and 9 changed endpoints
(``u_finder/candidate_above`` and ``u_bridge/bridge_read_data[23:16]``), copied 146 gates whose
function the layout lacked, added three clock leaf buffers and four buffers where a net of 1.0 was
at the fanout limit, stitched the new flops into chains 1 and 2 (639 and 625 flops against 619 and
620) and removed 55 gates left without a load. The stage itself then ran in under a minute, the
final report and GDS merge in about three.

Trial runs
----------

The edit step and the stage were tried on the draft RTL patch before the review's findings were in.
Three of these runs decided something.

* The first stage run hung new scan-enable pins on a new ``sg13g2_buf_2`` that had taken over a
  buffer at the top of the ``scan_en`` tree, since the step did not see the tree's inverter pairs
  as copies of the net. The flow's final report gave a setup slack of -0.043 ns at the slow corner
  on a gate's test-enable path, and 9 loads on that buffer against a limit of 8. The step now
  follows pairs of inverters and moves only a load that is not itself a buffer.
* The same run moved seven new cells up to 271.6 um, as the legalizer warned, because their targets, the
  centres of what they connect to, fell on macro keep-outs. Each new cell now starts at the placed
  cell it connects to that lies nearest its centre, and the fill window grew from 12 to 20 um: four
  cells still moved up to 88.1 um, in the crowded register file.
* The first hand-off run of the ECO found 4,580 faults in its SDC check: new flops created with
  plain names, ``u_frame/frame_floor[6]$_DFFE_PN0P_``, which the database takes as a hierarchical
  name and the SPEF cannot match. New cells now get the database's escaped names.

CI on a clean clone of commit a19e604 failed the ECO's bench: the patches had not been applied,
since ``git apply`` run inside the repository's own tree skips paths outside the folder it runs
in, and the clone's ``build/`` is a folder of the repository, not a link out of it. Every new case
was missing and the bench read 1.0's cases. The whole run above had a ``build/`` linked outside
the repository, where the patches applied, as its log of the case folders shows. The copy is now
patched by ``patch``, which fails on a hunk that does not apply.

The stage script first stood in ``flow/``, where 1.0's floorplan stamp counts every script, so the
first ECO build rebuilt 1.0's layout from its floorplan (the same final DEF, SHA-256
``b9ffd1167880469d``). It now stands in ``eco/``.

Whole sign-off run of commit 0bbf367
------------------------------------

``signoff run signoff/lory_aoa_eco.toml -j 8 --record`` on the ECO's layout of commit 0bbf367 took
43 min 30 s and wrote the configuration's figures into ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 168 s
   PASS  slack        42 of 42 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  frozen       6 of 6 items passed, 377 s
           note: placement: frozen.except allows 55 changes
   PASS  mutants      2 of 2 items passed, 932 s
   PASS  rtl          7 of 7 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 2545 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 56 s
           note: 1 faults are planted only at a release
   SIGNOFF PASS lory_aoa_eco: 32 passed; not applicable: levels, record

``make eco-targets`` on that run passed all 40 targets, and the ECO's own checks passed: scan shift
through the nine chains of the ECO's netlist, the four-state reset check of the patched RTL, the
placed-design check of the ECO's layout against 1.0's floorplan (the notch's routing blockages are
not in a routed DEF, so ``make targets`` checks the notch for wires instead) and both mutant proofs
on the patched RTL.

=============================================  ========================  ========================
Figure                                         1.0 (release run)         1.1 (whole run, 0bbf367)
=============================================  ========================  ========================
Setup slack, slow corner, ``func``, ``shift``  +0.712 ns, +2.959 ns      +0.713 ns, +2.957 ns
Hold slack, fast corner                        +0.058 ns                 +0.058 ns
Tap paths, setup, slow and fast                +1.125 ns, +4.787 ns      +1.124 ns, +4.787 ns
Tap paths, hold, slow and fast                 +0.609 ns, +0.206 ns      +0.609 ns, +0.206 ns
Clock latency and skew (``clk``, slow)         1.520 ns, 0.244 ns        1.521 ns, 0.246 ns
Port skew, clock slew                          0.069 ns, 61.4 ps         0.071 ns, 67.4 ps
Cells added, removed, resized, moved           n/a                       177, 55, 0, 0
Nets rerouted                                  n/a                       524
Placed cells, cell area                        41,025, 663,860 um2       41,147, 666,251 um2
Utilization over the L, routed                 56.8%                     56.9%
DRC, LVS, router markers, antenna              0, clean, 0, 0            0 (862 rules), clean, 0, 0
Static IR drop                                 0.047% (0.56 mV)          0.047% (0.56 mV)
Power on the workload, typical corner          29.5 mW                   29.7 mW
Lines and branches covered                     99.85%, 99.43%            99.85%, 99.43%
Mutants caught, all and control                30 of 30, 18 of 20        30 of 30, 18 of 20
=============================================  ========================  ========================

The goals derived in the specification held: 177 cells added (at most 260), 55 removed (100), none
resized or moved, 524 nets rerouted (700). The clock slew rose from 61.4 to 67.4 ps, at the new
``u_regs/cfg_floor[6]`` flop, against a limit of 150 ps. The two surviving mutants are the same as
in 1.0. The finder's is proved equivalent again on the patched RTL, and the frame control's
``post_busy_seen`` stays a listed weakness.

Not checked here: the release bars, the release-only fault (a new flop off its chain) and the
kit's density rules, which sign-off does not run. The release run of 1.1 covers the first two.
