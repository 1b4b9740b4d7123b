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

Bit 6 was then checked inside searches too. Reads up to cycle ``2W + 18`` after slot ``L``'s
``seg_end`` beat had to return the value from before the search, and later reads could return 0
until one had seen the set, and 1 after it. Section *Bit 6 in a search* below replaces this bound
with the cycle of each compare.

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

Bit 6 in a search
-----------------

The bench of commit 1f8d395 knew only a bound on the first compare that could set bit 6, cycle
``2W + 18`` after slot ``L``'s ``seg_end`` beat. After it a read could return either value until
one saw the set, and the first read after a clear in a search was taken as it came. It left 46
reads open in each bench run, and it passed a design that sets the bit later than the compare: a
copy of the tree with ``tests/faults/floor_rejected_late.patch`` applied, which delays the finder's
set by one register, passed all twelve runs of that bench at 7.518 and 6.667 ns outside sign-off.
Its floor_clear probe found the set in cycle 131 and placed its clears against it.

From the finder's RTL the compare of tap ``t`` comes in cycle ``2W + 22 + 6t``: slot ``L``'s last
write and ``unload_done`` in ``2W + 6``, ``finder_start`` in ``2W + 8``, the first read request in
``2W + 10``, six requests a tap and 7 cycles from the request of antenna 5 to ``tap_valid``. The
only thing that moves it is an unload writing the SRAM of the antenna whose word the finder asks
for, which refuses the read (``cir_read_grant`` in ``u_mem``). The AHB bridge takes only free SRAM
cycles and the drift corrector reads after the finder. The specification states the rule in
section *Floor rejection*.

Commits 13b3d5d to 08b1cc2 make the check exact. The model lists the taps whose compare sets
the bit, and ``rejected.hex`` holds them as a 16-digit mask per frame. The bench places each
compare by the rule from the beats it drives, moves it for every refused cycle from the
``seg_end`` beats of the segments that follow, and compares every STATUS read with the register's
value in its access cycle. A clear in a compare's cycle leaves the bit set and a later compare
sets it again. The traffic now clears the bit inside searches too. floor_clear checks that the
set its reads find is the predicted one, and a new case, floor_stall, has slot 7 one beat long and
151 cycles after slot 6, so that its unload moves the only setting compare from cycle 202 to 224.
A copy of the bench that printed the design's own set cycles from inside it, run outside
sign-off, found them equal to the predicted ones, 58 compares in each of ten settings of period
and ``hclk`` phase (120 runs, all passed).

``make bench`` and ``make bench-150``, before at commit 1f8d395 (build/signoff/bench and
bench_150 of that commit, since replaced) and after at 08b1cc2:

=============================================  ============  ============  ============  ============
Figure                                         Before,       Before,       After,        After,
                                               7.518 ns      6.667 ns      7.518 ns      6.667 ns
=============================================  ============  ============  ============  ============
Bench items                                    16 of 16      16 of 16      16 of 16      16 of 16
STATUS reads compared for bit 6                4,948         4,458         5,057         4,568
Reads in a search, compared                    not counted   not counted   281           258
Reads open                                     46            46            0             0
Setting compares placed by the bench           none          none          64            64
Compares moved by an unload, checked           none          none          4             4
Time in the twelve runs                        27.6 s        23.4 s        29.6 s        31.8 s
Angle latency, worst over the runs             1,024         1,024         1,052         1,052
=============================================  ============  ============  ============  ============

Before, the reads in a search that were compared were those up to cycle ``2W + 18`` and those after
a read had seen the set. The after figures include floor_stall's frame, replayed four times, and
its latency of 1,052 cycles, which comes from the finder and phase A running after its short
slot 7. The time follows the machine's load. The longest run took 5.5 s, the frames run.

Planted fault of the compare cycle
----------------------------------

``tests/faults/floor_rejected_late.patch`` sets the bit one cycle after the compare. Sign-off's
faults check at commit 1852f9d (build/signoff/faults_late_133 and faults_late_150) caught it in
both configurations, in the markers run and in the noise run that holds floor_stall, and at
6.667 ns also in the frames run, where one of the random reads fell in the cycle after a compare.
The lines of the 7.518 ns run:

.. code-block:: text

   BENCH ERROR at 1599933.8 ns: STATUS reads 00000300 with its access in cycle 212803: floor_rejected 0, expected 1
   floor_clear: the set is in cycle 131 after the held seg_end, where a read finds the bit clear and one a cycle later finds it set, 9 read probes; the compare of tap 10 is in cycle 130
   BENCH ERROR at 1688973.8 ns: floor_clear: cycle of the set found by reads against the first setting compare: expected 0000000000000082, actual 0000000000000083
   BENCH ERROR at 2516253.8 ns: floor_stall: floor_rejected read in cycle 225: expected 0000000000000001, actual 0000000000000000

The other runs passed, and the other floor faults were still caught. The five faults of that
check that need a built layout ended in errors again, since this build folder holds none. A bench
that ignored the refused reads (a copy whose unload windows were empty, run outside sign-off)
failed floor_stall at both clocks: its read in cycle 203 found the bit clear where it expected the
set.

Sign-off's coverage and mutation checks at commit 1852f9d (``make coverage`` and ``make mutants``,
build/signoff/coverage and build/signoff/mutants) gave the figures of before: 100% of lines, 99.44%
of branches, 30 of 30 mutants and 18 of 20 in control logic, with the same two survivors.

Still unchecked
---------------

* Where a transfer has no access cycle, its read of bit 6 is compared only if no compare falls
  between its address phase and its completion, and is counted as open otherwise. No read was
  open in either sign-off run. At 8.0 ns with an ``hclk`` phase of 2.0 ns, where the bench leaves
  the transfers at meeting edges untimed, one read of the markers run was open.
* The random reads in the searches rarely land in the cycle after a compare. Only the floor_clear
  and floor_stall probes aim at it, in one frame each.
* The 383 first transfers after a reset are not timed. Their bit 6 is still compared where the bit
  cannot change in the cycles they may take.
* The access cycle rests on the handshake's edges as stated. Where edges meet within a flop's
  window a real synchronizer may take one more cycle, which a simulation without timing cannot
  show.
* A pipeline stage added in the finder, as a speed change might add, moves every compare and
  fails this bench until the rule of section *Floor rejection* and the bench follow it.
