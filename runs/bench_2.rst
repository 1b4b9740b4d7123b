Bench at the 150 MHz clock
==========================

The bench that mainline took over from release 1.3 passed 16 of 16 items at 7.518 ns and failed
one run at 6.667 ns, the clock of the 150 MHz grade. ``make bench-150`` at commit 3678130 gave
these lines (build/signoff/bench_150, whose folder the run after the fix has since replaced):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 55 s
           fail run/test=markers,antenna,floor_clear,floor_reset: BENCH FAIL
   floor_clear: a read at delay 174 meets the set, 10 read probes
   floor_clear: a clear at delay 173 leaves floor_rejected 1
   floor_clear: a clear at delay 174 leaves floor_rejected 1
   floor_clear: a clear at delay 175 leaves floor_rejected 1
   BENCH ERROR at 2945053.8 ns: floor_clear: a clear one cycle after the set leaves floor_rejected 1

Cause
-----

We ran the failing run again outside sign-off with a trace of the register file, the bridge and
the bench, and listed every cycle with the finder's set, every register access of the bridge
(``busy`` with a register copy) and every held ``seg_end`` beat. The RTL did what the
specification says in every probe: the set came 130 cycles after the held beat (``H``), a read
returned the register as it was in the access cycle, and the clear took effect at the end of its
access cycle. The probe's transfers did not land where it meant them to:

==================  ======  =======================  =============  ==========================
Probe               ``H``   Access                   Set            Result
==================  ======  =======================  =============  ==========================
Read at delay 175   279125  read in 279263 (+138)    279255 (+130)  1, after the set
Read at delay 174   379126  read in 379248 (+122)    379256 (+130)  0, eight cycles before it
Clear at delay 173  399127  write in 399245 (+118)   399257 (+130)  1, clear before the set
Clear at delay 174  419126  write in 419242 (+116)   419256 (+130)  1, clear before the set
Clear at delay 175  439125  write in 439239 (+114)   439255 (+130)  1, clear before the set
==================  ======  =======================  =============  ==========================

The probe chose an ``hclk`` edge by computing ``clk`` edges from ``clk_period_ns`` since time 0.
The simulator rounds each half period to its 1 ps step, so at 6.667 ns the clock ran at 6.668 ns
(sign-off's own probe line reads ``SIGNOFF clock clk 6.668000``). The computed edge numbers ran
ahead of the real ones by one cycle every 6,667 cycles: 60 cycles at 2.66 ms, and three more in
every replay of the case. The bisection compared probes that were each a few cycles further off,
so its bracket at 174 and 175 meant nothing, and the three clears all came 12 to 16 cycles before
the set. At 7.518 ns the half period is exact and the probe worked. The fault was the bench's.

Fix
---

Commit 1f8d395 places register accesses in ``clk`` cycles from what the bench sees. It keeps the
times of the recent edges of both clocks and gives every register transfer the access cycle of the
bridge's handshake, which the interface specification now states (section *AHB-Lite slave*). It
checks on each timed transfer that ``ahb_readyout`` rises at the ``hclk`` edge the handshake gives,
and on each STATUS read that bit 10 equals the ``aoa_valid`` port in the access cycle. The
floor_clear probe picks the address phase whose access cycle, from the edges seen, lies the wanted
number of cycles after the held beat, so it needs no phase band. Reads bracket the set between two
accesses one cycle apart, and the clears go one cycle before, in and after it. Each clear probe then
holds the record and has it accepted in, before or after the access of the read that gives the
result, whose bit 10 must show which.

Bit 6 is now checked inside searches too (specification, section *Bench runs*). Reads up to cycle
``2W + 18`` after slot ``L``'s ``seg_end`` beat must return the value from before the search, a
bound derived in section *Floor rejection*. Later reads may return 0 until one has seen the set,
and 1 after it.

The fixed run at 6.667 ns, traced the same way, had its set in cycle ``H + 130`` in every probe. The
read in ``H + 130`` returned 0 and the read in ``H + 131`` returned 1. Clears in ``H + 129``,
``H + 130`` and ``H + 131`` left the bit 1, 1 and 0, the one in ``H + 130`` meeting the set (``H`` =
242598, both in cycle 242728). A copy of the bench that printed the register file's strobe from
inside the design found the bench's access cycle equal to the strobe's in all 6,174 timed
transfers of six runs at 6.667, 7.0, 7.518 and 8.0 ns.

Results
-------

``make bench`` and ``make bench-150``, before at 3678130 (the same bench built outside sign-off for
the 7.518 ns figures and the counts) and after at 1f8d395:

==============================================  ============  ============  ============  ============
Figure                                          Before,       Before,       After,        After,
                                                7.518 ns      6.667 ns      7.518 ns      6.667 ns
==============================================  ============  ============  ============  ============
Bench items                                     16 of 16      15 of 16      16 of 16      16 of 16
floor_clear                                     set at delay  fails         set in cycle  set in cycle
                                                124           at 173-175    130           130
STATUS reads compared for bit 6                 4,732         4,277         4,948         4,458
Reads inside searches not compared               274           228           46            46
with a known value
Of these, reads that placed the set             n/a           n/a           44            44
Of these, first reads after a clear             n/a           n/a           2             2
Register transfers timed                        none          none          11,806        10,480
Time in the twelve runs                         not read      not read      27.6 s        23.4 s
==============================================  ============  ============  ============  ============

The time in the runs follows the machine's load, and an earlier pair of runs of the same bench
took 34.9 and 35.1 s against the 40 s that sign-off allows. The delay of the old probe counted from an ``hclk`` edge, six cycles before the access, so its
124 at 7.518 ns is the same set as cycle 130. The angle latency figures (906 on the workload,
1,024 at worst) and the unload figure (69 at 7.518 ns, 71 at 6.667 ns) did not change.

Outside sign-off the bench passed all twelve runs at ``clk`` periods of 6.667, 7.0 and 7.518 ns,
each with ``hclk`` phases of 0.9, 3.3 and 11.7 ns, and at 8.0 ns with a phase of 2.0 ns, where
every other ``hclk`` edge meets a ``clk`` edge. That last setting first failed floor_clear: the
probe had aimed its transfers clear of meeting edges on the request side only, so their access
cycles could not be told. The aim now also keeps the end of the access cycle clear of ``hclk``
edges.

Planted fault
-------------

``tests/faults/floor_clear_wins.patch`` lets a clear win over a set in the same cycle. Sign-off's
faults check at commit dff98fb (build/signoff/faults_133 and faults_150) caught it in both
configurations, in the markers run alone:

.. code-block:: text

   floor_clear: the set is in cycle 130 after the held seg_end, where a read finds the bit clear and one a cycle later finds it set, 10 read probes
   floor_clear: a clear in cycle 129 after the held seg_end leaves floor_rejected 1
   floor_clear: a clear in cycle 130 after the held seg_end leaves floor_rejected 0
   BENCH ERROR at 1795993.8 ns: floor_clear: a clear in the cycle of the set leaves floor_rejected 0
   floor_clear: a clear in cycle 131 after the held seg_end leaves floor_rejected 0

The five faults of that check that need a built layout ended in errors there, because this build
folder holds no layout. They were not the subject of these runs.

Still unchecked
---------------

* Where in a search the bit is set is not checked, only that it is set between the earliest
  compare and the record and that a clear in the cycle of the set loses. A design that set the bit
  later than the compare but before the record would pass, since floor_clear's reads find the set
  wherever it is and its clears are placed against it. The 44 reads that placed a set are counted
  for this reason.
* The two reads that follow a clear inside a search are taken as they come, since a later compare
  may set the bit again.
* The 381 first transfers after a reset are not timed. Their bit 6 is still compared where no
  search is pending.
* The access cycle rests on the handshake's edges as stated. Where edges meet within a flop's
  window a real synchronizer may take one more cycle, which a simulation without timing cannot
  show.
