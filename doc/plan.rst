Lory-AOA specification
======================

Lory-AOA measures the angle of arrival of a UWB frame at the anchor. One receive chain is
switched across six antennas, one antenna for each STS segment. For each segment we correlate
the derotated samples against the STS signs over a window of channel taps, normalize the window
and store it in that antenna's SRAM. When the eight segments of a frame are in, we find the first
path, remove the carrier drift measured on the reference antenna, and search 256 steering vectors
for the strongest beam. The result is one 64-bit angle record.

The block is a single flat level, ``lory_aoa``, in IHP SG13G2. The core clock ``clk`` runs at
133 MHz (7.518 ns) and the AHB clock ``hclk`` at 50 MHz (20 ns), asynchronous to it. Beats arrive
at 124.8 M beats/s, in 93.8% of the ``clk`` cycles.

This document and the interface specification (*Lory-AOA interface*) together are the
specification. The model, the RTL and the testbench are checked against them.

Status
------

Release 1.0 is commit 17784b9. Its release run of ``make signoff`` gave SIGNOFF PASS with nothing
pending, and every check of our own passed (section *Release run*). Release 1.1 is commit ddb07ac.
It adds ``DETECT.floor`` as a functional ECO of 1.0's routed layout (section *Release 1.1*). Its
release run of ``make signoff`` signed off 1.0 and then the ECO, both with SIGNOFF PASS and
nothing pending, and every check and target of our own passed on both layouts (run record
*Release 1.1*). Release 1.2 is a new base with 1.1's function, 28 more clock gates and 240 spare
cells (section *Release 1.2*). Release 1.2 is commit 7c458af. Its release run of ``make signoff``
gave SIGNOFF PASS with nothing pending, at 20.57 mW on the workload against 29.7 mW for 1.1 and
the target of 27.0 mW, and every check and target of our own passed (run record *Release 1.2*).
Release 1.3 is commit c52ecc2. It adds ``STATUS.floor_rejected`` as a metal-only change of 1.2's
routed layout (section *Release 1.3*), and its release run signed off 1.2 and then the change with
SIGNOFF PASS and nothing pending (run record *Release 1.3*). Release 1.4 is commit e8910ad, a new
base layout with 1.3's function built at 150 MHz in the same outline (section *The 150 MHz grade*
and section *Release 1.4*). Its release run signed off the one layout under the grade's
configuration and under the 133 MHz configuration, both with SIGNOFF PASS and nothing pending, and
every target of our own passed at both clocks (run record *Release 1.4*). Release 1.5 is commit
9130409. It keeps 1.4's layout, times ``scan_en`` in shift mode (section *Modes and clock gates*),
adds the bench's cases at the overrun bound and with one-beat segments, and makes the clock gate
checks and the equivalence runs complete. Its release run signed off the layout under both
configurations again with SIGNOFF PASS and nothing pending (run record *Release 1.5*). Release 1.6
keeps 1.5's design and mainline's layout and adds a second layout of the same design, notched at
the north-west for the anchor's derivative chip (section *Derivative layout with the north-west
notch* and section *Release 1.6*). Its release run rebuilt both layouts and signed them off under
four configurations, each layout at 150 and at 133 MHz (run record *Release 1.6*). Release 1.7
is commit 4ad4fa6. It keeps 1.6's two layouts and adds the cost-down chip, with three 512-word CIR
SRAMs in a smaller L (section *Cost-down derivative with 512-word CIR memories* and section
*Release 1.7*). Its release run rebuilt the three layouts and signed them off under six
configurations with nothing pending (run record *Release 1.7*). One
weakness of this specification stays listed: the frame control's ``post_busy_seen`` mutant
survives the bench and is proved equivalent only at frame control's ports, with the environment
of that proof proved of the units around it and the step to the block's ports argued (section
*Coverage and mutants*).

Conventions
-----------

* ``W`` is the parameter ``WINDOW_TAPS``, the number of taps in a window. The requirement accepts
  24 to 40, and the block is built with 24 (see *Area and outline*). There are ``W + 1`` physical
  taps, 25 as built.
* Numbers are two's complement unless called unsigned. :math:`\lfloor\cdot\rfloor` is the floor,
  ``>>>`` an arithmetic shift right (a floor division by a power of two).
* :math:`\mathrm{sat}_n(v)` clamps ``v`` to :math:`[-2^{n-1}, 2^{n-1}-1]`.
* Angles are 16-bit binary angles, 65536 to the full turn.
* A beat is a ``clk`` cycle with ``rx_valid = 1``. Markers and signs are looked at only on beats.

Units
-----

=======================  ======================  ==================================================
Instance                 Module                  Function
=======================  ======================  ==================================================
``u_input``              ``lory_input_stage``    Pin registers for beats, signs and markers
``u_history``            ``lory_sign_history``   Pulse weights, head delay, weight pairs per depth,
                                                 history gate
``u_bank``               ``lory_tap_bank``       ``W + 1`` taps, sample copies, read mux, four
                                                 quarter gates and a read-port gate
``g_tap[j].u_tap``       ``lory_tap``            Pre-sum and 22-bit I and Q accumulators of one tap,
                                                 in ``u_bank``
``u_unload``             ``lory_unload``         Shift search, rounding, CIR writes
``u_frame``              ``lory_frame_control``  Segments, slots, schedule, gap counter, shift table
``u_mem``                ``lory_memory_access``  Arbitration of the eight SRAM ports
``u_finder``             ``lory_first_path``     Power, noise estimate, threshold, first tap
``u_drift``              ``lory_drift``          Phases, interpolation, rotations, six phasors,
                                                 post-processing gate
``u_drift/u_cordic``     ``lory_cordic``         Iterative CORDIC, both modes
``u_search``             ``lory_steering``       256-point steering search
``u_record``             ``lory_record``         Output register, valid/ready, drop rule
``u_regs``               ``lory_registers``      Register file
``u_ahb``                ``lory_ahb_slave``      AHB-Lite protocol, decode, ``hclk`` half of the
                                                 bridge
``u_bridge``             ``lory_bridge_core``    ``clk`` half of the bridge
``u_reset``              ``lory_reset_sync``     Core reset synchronizer
``u_cir0`` to 5          ``lory_sram_256x32``    Wrapper of ``RM_IHPSG13_1P_256x32_c2_bm_bist``
``u_steer0``, 1          ``lory_sram_256x48``    Wrapper of ``RM_IHPSG13_1P_256x48_c2_bm_bist``
=======================  ======================  ==================================================

The shared leaf modules are ``lory_sync`` (two flops, parameter ``WIDTH``), ``lory_reset_sync``
(two synchronizer flops and one more) and ``lory_clock_gate`` (around ``sg13g2_slgcp_1``). The
SRAM wrappers sit in ``lory_aoa`` itself, and each holds its macro as ``u_macro``.

Datapath
--------

Beats, pulses and taps
~~~~~~~~~~~~~~~~~~~~~~

Beat ``b`` of a segment (``b = 0`` is the ``seg_start`` beat) carries the samples
:math:`x[4b] .. x[4b+3]`. Sample ``k`` of the beat is ``rx_data[16k+15:16k]``, with I in the high
byte and Q in the low byte, both 8-bit signed. I and Q are processed separately and alike, so the
formulas below are written once.

The beat also carries pulses :math:`q = 2b` (``sts_sign[0]``) and :math:`q = 2b+1`
(``sts_sign[1]``). Pulse ``q`` sits on sample ``2q``. Its weight is :math:`w[q] = +1` for a sign
of 0 and :math:`-1` for a sign of 1. Pulses before the segment weigh nothing
(:math:`w[q] = 0` for :math:`q < 0`), because the sign history is cleared at ``seg_start``.

Let ``o`` be the segment's ``seg_offset`` and :math:`h = \lfloor o/2 \rfloor`. Physical tap
``j`` (0 to ``W``) has the lag :math:`L_j = 2h + j`. With :math:`p = j \mathrm{\ mod\ } 2` and
:math:`d = \lfloor j/2 \rfloor` it takes samples ``p`` and ``p + 2`` of every beat:

.. math::

   c_j(b) = w[2b-h-d]\,x[4b+p] + w[2b+1-h-d]\,x[4b+p+2]

This is :math:`\sum_q w[q]\,x[2q+L_j]` over the pulses of the segment. :math:`c_j(b)` lies in
[-256, 256] and is held in a 10-bit pre-sum register. The oldest pulse in use lies at most
:math:`h + d + 1 \le W/2 + 32` pulses behind the newest, so the sign history holds
:math:`W/2 + 33` pulses (45 at ``W = 24``).

Window tap ``k`` (0 to ``W - 1``) is physical tap :math:`(o \mathrm{\ mod\ } 2) + k` and has the lag
:math:`o + k`. Odd and even offsets thus use one variable head delay and fixed tap wiring.

Tap accumulators
~~~~~~~~~~~~~~~~

Each physical tap has a 22-bit I and a 22-bit Q accumulator:

.. math::

   acc_j(0) = c_j(0), \qquad acc_j(b) = \mathrm{sat}_{22}\big(acc_j(b-1) + c_j(b)\big)
   \quad \text{for the later beats up to the } \texttt{seg\_end} \text{ beat}

A segment is *saturated* when any clamp happens on one of the ``W`` window taps, I or Q. A clamp
on the one physical tap outside the window is not counted, because its value is never stored. A nominal segment of 4,096 beats reaches at most
:math:`2^{20}`, so only segments longer than 8,192 full-scale beats saturate.

The pre-sum has its own pipeline stage, so the one-cycle loop holds only the 22-bit add, the
clamp and the load on the first beat. The sample bus is registered at the pins and again in one
copy for each quarter of the bank. The accumulate paths carry no timing exception.

Unload
~~~~~~

After the ``seg_end`` beat the bank holds its values and the unload normalizes the window. For the
``2W`` window values ``v`` (I and Q of window taps 0 to ``W - 1``):

.. math::

   r(v, 0) = v, \qquad r(v, s) = \left\lfloor \frac{v + 2^{s-1}}{2^s} \right\rfloor
   \quad (s \ge 1)

The shift ``s`` is the smallest value in 0 to 7 for which all :math:`r(v, s)` lie in
[-32768, 32767]. ``s = 7`` always fits. Word ``k`` is
:math:`\{r(I_k, s)[15:0],\ r(Q_k, s)[15:0]\}` with I in bits 31:16. It is written to the SRAM of
the segment's antenna (``u_cir0`` to ``u_cir5``) at the address

.. math::

   A = 128\,P + W \cdot visit + k

where ``P`` is the frame parity and ``visit`` is defined under *Frames and schedule*. The shift is
stored in the shift table at [``P``][slot]. Only unloads write the shift table, and an entry keeps
its value until the same parity and slot are unloaded again.

The unload makes two passes over the window, one tap a cycle, through a ``(W + 1):1`` read mux
with a quarter stage and a bank stage. The first pass finds ``s`` and the second rounds and
writes. An unload that has started always completes.

Frames and schedule
~~~~~~~~~~~~~~~~~~~

A frame is eight segments in slots 0 to 7. At the first ``seg_start`` of a frame we take a snapshot
of SCHEDULE, REFERENCE, DETECT and SEARCH, so register writes take effect from the next frame.
CTRL and FRAME_GAP are used live.

* ``schedule[s] = SCHEDULE[3s+2:3s]``, the reference antenna ``ref = REFERENCE[2:0]`` and the
  midway slot ``m = REFERENCE[6:4]`` (1 to 6).
* A schedule is valid when ``schedule[0] = schedule[m] = schedule[7] = ref``, ``ref <= 5``, and the
  five other slots hold the five other antennas of 0 to 5 once each. It is checked at the first
  ``seg_start`` of the frame.
* ``visit`` is 1 for slot ``m``, 2 for slot 7 and 0 for the other slots.
* The frame parity ``P`` is 0 for the first frame after reset and toggles at every later frame
  start, also when the frame then fails its schedule, antenna or unload check.

The gap counter measures the idle time between frames in ``clk`` cycles, whether or not beats
arrive. It is cleared by reset and by each beat that carries ``seg_start`` or ``seg_end``, is held
at 0 while an accepted segment is open, and saturates at 65535. At a ``seg_start`` beat it holds the
number of ``clk`` cycles strictly between the previous marker beat and this one at the pins, and
``gap_expired`` is ``count > FRAME_GAP``, so with FRAME_GAP = 65535 no gap ever expires. After
reset the count starts from 0 when the core leaves reset. A frame cut by a reset is therefore not
resumed, and segments are dropped until the first gap.

Frame control has three states. WAIT drops segments until a gap. IN_FRAME holds the next slot
``n`` and whether a segment is open. COMPLETE follows the ``seg_end`` of slot 7 and also waits for
a gap. A beat with ``seg_start = 1`` is handled by the first rule that applies:

#. ``CTRL.enable = 0``: the segment is dropped and control goes to WAIT. A frame in IN_FRAME
   fails.
#. ``gap_expired``: a frame in IN_FRAME is abandoned, and a new frame starts at slot 0 (snapshot,
   parity toggle, schedule check, antenna check, unload check).
#. IN_FRAME with a segment open: marker error. The open segment is discarded without an unload.
#. IN_FRAME: the segment takes slot ``n`` (1 to 7) after the antenna and unload checks.
#. COMPLETE: marker error (a ninth segment). Control stays in COMPLETE. If the frame's
   post-processing still runs (the interface specification, section *Segment errors*, gives the
   last cycle), it is stopped and the frame gives no record. A record already in the output
   register is not affected.
#. WAIT: the segment is dropped without status.

A segment taken in rules 2 or 4 must carry ``seg_antenna = schedule[n]``, which is checked first.
It must then not meet the previous segment's unload: a ``seg_start`` while that unload runs is an
overrun. The new segment is dropped, control goes to WAIT and the running unload completes. A
``seg_end`` beat closes the open segment, and slot 7's ``seg_end`` moves control to COMPLETE.
``seg_start`` and ``seg_end`` on one beat make a one-beat segment. Beats outside an accepted
segment are ignored.

The ``seg_end`` of slot ``L`` (see below) while the previous frame's post-processing is still busy
is an overrun too (the interface specification, section *Segment errors*, gives the last cycle).
Slot ``L`` is still unloaded, but the frame fails, and the previous frame keeps its record.

A frame *fails* on a marker error in IN_FRAME, an antenna mismatch, an invalid schedule, an
overrun, abandonment, or a ``seg_start`` with ``CTRL.enable = 0`` in IN_FRAME. A failed frame gives
no record, its post-processing is not started or is stopped, and control goes to WAIT. The segment
that caused the failure is dropped. An open segment of the failed frame is closed without an
unload. The status bit and the outcome of each error are listed in the interface specification,
section *Segment errors*.

Post-processing triggers
~~~~~~~~~~~~~~~~~~~~~~~~

Let ``L`` be the last non-reference slot (6, or 5 when ``m = 6``).

#. The finder starts when slot ``L`` has been unloaded.
#. Drift phase A starts when the finder is done and slot ``m`` has been unloaded.
#. Drift phase B starts when phase A is done and slot 7 has been unloaded.
#. The steering search starts when phase B is done, and the record follows it.

``post_busy`` is high from the finder's start until the record is handed to ``u_record``, or
until the post-processing is stopped.

Window selection and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Antenna ``a`` is read from its slot :math:`\sigma(a)`, which is 0 for the reference antenna and
otherwise the slot ``s`` with ``schedule[s] = a``. Its shift is
:math:`s_a = shift[P][\sigma(a)]`, and :math:`S = \max_a s_a` over the six antennas. Stored values
are aligned to the largest shift:

.. math::

   \mathrm{aligned}(v) = v \ggg (S - s_a)

on the 16-bit stored value. Tap ``t`` of antenna ``a`` is read at address :math:`128P + t`
(visit 0).

First-path finder
~~~~~~~~~~~~~~~~~

The noise taps are the first :math:`N = 2^{noise\_log2}` taps (1, 2, 4 or 8). With
:math:`aI_{a,t}` and :math:`aQ_{a,t}` the aligned I and Q of antenna ``a`` at tap ``t``:

.. math::

   P_t = \sum_{a=0}^{5} \big(aI_{a,t}^2 + aQ_{a,t}^2\big) \quad (\text{unsigned}, < 2^{34}),
   \qquad NOISE = \sum_{t<N} P_t \quad (< 2^{37})

The threshold is the larger of the noise-scaled threshold :math:`NOISE \cdot scale / 2^{4 +
noise\_log2}` and the absolute floor :math:`floor \cdot 2^{K}`, with ``scale = DETECT[7:0]``
(unsigned, 4 fraction bits), ``floor = DETECT[23:16]`` (unsigned) and ``K = 26``. The first path
``f`` is the lowest tap ``t`` in ``N`` to ``W - 1`` whose power is strictly over the threshold,
that is, for which both

.. math::

   P_t \cdot 2^{4 + noise\_log2} > NOISE \cdot scale
   \qquad \text{and} \qquad
   P_t > floor \cdot 2^{26}

hold. The first compare is made at 45 bits and the second at 34 bits, so neither rounds. Then
``no_path = 0``. When no tap passes, ``f`` is the tap in ``N`` to ``W - 1`` with the largest
:math:`P_t`, the lowest on ties, and ``no_path = 1``, exactly as without a floor. Taps below
``N`` are never the first path. The front end sets ``seg_offset`` so that the expected first path
sits at window tap 8 or later.

``K`` follows from the width of the summed power. :math:`P_t` has 34 bits, and an 8-bit field
shifted by ``K = 34 - 8`` covers that width in steps of :math:`2^{26}`. The largest possible
:math:`P_t` is :math:`6 \cdot 2 \cdot 2^{30} = 192 \cdot 2^{26}`, so floors of 192 and more are
above every tap and always give the fallback. The unload stores each window at the smallest
shift that fits 16 bits, so for the front end's segments (shift 1 or more) the strongest
component of the window with the frame's largest shift lies between :math:`2^{14}` and
:math:`2^{15}`, and the frame's strongest tap has a summed power between :math:`2^{28}` and
:math:`192 \cdot 2^{26}`. The field therefore spans the first paths that lie within 6 dB of the
weakest such peak and every stronger one. A first path weaker than :math:`2^{26}` cannot be told
from side lobes by the floor, and the floor is left at 0 there.

The floor is compared with the aligned power, as the noise threshold is. Each step of the frame's
largest shift ``S`` halves the aligned values, so the same received first path gives a quarter
of the power at ``S + 1``. The floor is thus a level relative to the frame's normalization, in
steps of :math:`2^{26 + 2S}` of the power that the unload would have stored at shift 0.

With ``floor = 0`` the second compare holds whenever the first does, since the first implies
:math:`P_t > 0`, so the block behaves exactly as release 1.0.

Two 16-bit squarers serve one antenna a cycle.

For the 150 MHz grade the threshold compare is arranged for speed. The threshold's last step
stores its sum divided by :math:`2^{4 + noise\_log2}` and rounded down, and a tap passes when
:math:`P_t` is strictly over that value. For integers :math:`P \cdot 2^k > T` holds exactly when
:math:`P > \lfloor T / 2^k \rfloor`, so the result is that of the 45-bit compare above. The first
tap after the noise taps can be compared in the cycle after the last step, which is why the shift
is taken from that step's sum. The compare is written as a tree of group compares, because
synthesis built the plain one as a ripple chain. Before the change the path from the frame's
``noise_log2`` through the shift and the compare to STATUS bit 6 (``u_regs/floor_rejected``) was
33 cells deep, with +0.650 ns placed and +0.151 ns after the clock tree at 6.667 ns. With it the
worst path into bit 6 starts at ``tap_power`` and is 17 cells deep, with +1.421 ns placed and
with +1.314 ns after the tree. The finder's own worst path after the tree is now the threshold's
last step, at +0.589 ns against +0.320 ns before. The figures come from ``make flow-place
flow-cts grade-paths GRADE=150`` on commit 374d409 and on this RTL. No register is added, so
every compare and the set of bit 6 keep their cycles.

Floor rejection
^^^^^^^^^^^^^^^

STATUS bit 6, ``floor_rejected``, lets software see whether the floor changed a frame's first
path. It is a sticky W1C bit like bits 0 to 5, reset to 0 by ``rst_core_n``. The finder drives a
one-cycle set in the cycle in
which it compares a tap (``tap_valid``, when ``candidate_above`` is loaded), if the search is on
and not flushed, the tap is not a noise tap, and the tap crosses the noise-scaled threshold
without crossing the floor:

.. math::

   t \ge N, \qquad P_t \cdot 2^{4 + noise\_log2} > NOISE \cdot scale
   \qquad \text{and} \qquad P_t \le floor \cdot 2^{26}

The register in ``u_regs`` takes it at the next ``clk`` edge:
``floor_rejected <= (floor_rejected && !clear) || set``, where ``clear`` is a register write to
STATUS with write data bit 6 set. A set and a clear in one cycle therefore leave the bit set.
The search ends at the first path, and the decision comes a cycle after the compare while taps
complete at least six cycles apart, so only taps before the first path set the bit, or every tap
from ``N`` on when the frame falls back. The bit is thus set exactly when the floor moved the
first path later or sent the frame to the fallback, and never with ``floor = 0``. The read of
STATUS, the conflicts row of set against clear and what a core reset does to the bit are given
in the interface specification, sections *STATUS* and *Resets*.

Each compare comes in a cycle that follows from the pins, and the bench checks it. Counting the
``seg_end`` beat of slot ``L`` at the pins as cycle 0, the finder compares tap ``t`` in cycle
``2W + 22 + 6t`` (70 + 6t at ``W = 24``). A STATUS read whose access cycle is that cycle still
returns the bit as it was, a read in any later cycle sees the set, and a clear in that cycle
leaves the bit set. The cycle follows from the pipeline:

* slot ``L``'s unload issues its last write with ``unload_done`` in cycle ``2W + 6`` (section
  *Unload time*). Frame control raises ``finder_due`` in cycle ``2W + 7`` and ``finder_start`` in
  ``2W + 8``, and the finder's set-up cycle is ``2W + 9``,
* from cycle ``2W + 10`` the finder asks for one CIR word a cycle, antennas 0 to 5 of tap 0, then
  of tap 1 and so on, so it asks for antenna 5 of tap ``t`` in cycle ``2W + 15 + 6t``,
* the word is valid 3 cycles after the request is granted (section *Memories*), and the
  alignment, the two squaring stages and the sum over the antennas take 4 more, so ``tap_valid``
  is high in cycle ``2W + 22 + 6t``.

One event moves the compares. A read of the finder is refused in a cycle in which an unload
writes the SRAM of the same antenna, and each refused cycle moves that read and every later
compare one cycle later. An unload writes its ``W`` words in cycles ``W + 7`` to ``2W + 6`` after
its own ``seg_end`` beat, and the finder asks for its last word in cycle ``8W + 9``, so only a
segment that ends ``7W + 2`` cycles or less after slot ``L`` (170 at ``W = 24``) can move a
compare, and only while the finder still reads that segment's antenna. It takes short segments.
The front end's segments of 4,096 beats last about 4,370 cycles and never do it. In the
floor_stall case slot 7 is one beat long and ends 151 cycles after slot 6, its writes refuse the
finder's reads of the reference antenna at tap 21 for 22 cycles, and the compare of tap 22 comes
in cycle 224 instead of 202.

Nothing else moves them. AHB accesses to an SRAM take only cycles that the datapath leaves free,
the drift corrector reads only after the finder is done, the finder's clock runs while any of its
stages holds work, and register writes reach the search through the frame's snapshot, which the
finder takes at its start. A post-processing abort or a new finder start flushes the pipeline, so
no compare of the stopped search sets the bit, and none sets it once the frame's record is out. A
pipeline stage added in the finder moves every compare one cycle later and changes this rule. In
the floor_clear case the only setting compare, of tap 10, comes in cycle 130.

Drift corrector
~~~~~~~~~~~~~~~

The CORDIC arc table is :math:`A_i = \mathrm{round}(\arctan(2^{-i}) \cdot 65536 / 2\pi)`:

.. code-block:: text

   i     0     1     2     3    4    5    6   7   8   9  10  11  12  13  14  15
   A_i   8192  4836  2555  1297 651  326  163 81  41  20  10  5   3   1   1   0

Both modes work on 18-bit signed ``x`` and ``y`` and run 16 iterations. Vectoring takes a raw
stored word (``x = I``, ``y = Q``):

.. code-block:: text

   if x < 0: x, y, z0 = -x, -y, 0x8000  else z0 = 0
   z = 0
   for i in 0..15:
       if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A_i
       else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A_i
   theta = (z0 + z) mod 65536

Rotation turns an aligned 16-bit phasor by an angle, with a quadrant pre-rotation so that the
residual stays within 45 degrees:

.. code-block:: text

   u = angle mod 65536
   q = ((u + 0x2000) mod 65536) >> 14
   r = ((u - q * 0x4000 + 0x8000) mod 65536) - 0x8000      (-8192 .. 8191)
   (x, y) = (x, y), (-y, x), (-x, -y), (y, -x)   for q = 0, 1, 2, 3
   z = r
   for i in 0..15:
       if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - A_i
       else:      x, y, z = x + (y >>> i), y - (x >>> i), z + A_i
   result (x, y), 18-bit signed, |x| and |y| below 2^17

The phases :math:`\theta_0, \theta_1, \theta_2` are the vectoring results of the reference
antenna's words at tap ``f`` of visits 0, 1 and 2 (addresses :math:`128P + W v + f`). The drifts
are principal values, and residual drift must stay under pi between visits:

.. math::

   D_1 = \mathrm{signed16}(\theta_1 - \theta_0), \qquad D_2 = \mathrm{signed16}(\theta_2 - \theta_1)

With :math:`R[n] = \mathrm{round}(65536/n)` = 65536, 32768, 21845, 16384, 13107, 10923 for
``n`` = 1 to 6, the phase of slot ``s`` is

.. math::

   \varphi_s = \left\lfloor \frac{s\,D_1\,R[m] + 32768}{65536} \right\rfloor \mathrm{\ mod\ } 65536
   \quad (s \le m)

   \varphi_s = \left(D_1 + \left\lfloor \frac{(s-m)\,D_2\,R[7-m] + 32768}{65536}
   \right\rfloor\right) \mathrm{\ mod\ } 65536 \quad (s > m)

Only slots below and above ``m`` are used, so the sums fit 32 bits signed. The corrected phasor of
antenna ``a`` is

.. math::

   p_a = \mathrm{Rotation}\big(\mathrm{aligned\ word\ of\ } a \mathrm{\ at\ tap\ } f,\
   -\varphi_{\sigma(a)} \mathrm{\ mod\ } 65536\big)

The reference antenna uses slot 0 with :math:`\varphi_0 = 0` and still passes through the
rotation, so all six phasors carry the same CORDIC gain. Phase A takes :math:`\theta_0`,
:math:`\theta_1` and the antennas in slots 0 to ``m - 1``. Phase B takes :math:`\theta_2` and the
antennas in slots ``m + 1`` to 6.

For the 150 MHz grade the CORDIC's load and micro-rotation start at registers. In the grade's
trial the worst CORDIC path ran from ``state[3]`` through 14 cells of state decode and an
``or2_2`` driving 70 fF into the operand mux, then the alignment and the pre-rotation into
``y_reg[17]``, with +0.084 ns after the clock tree at 6.667 ns. With the decode gone, the worst
paths of intermediate builds moved in turn to the antenna select and align amount behind
``post_reference``, to the direction select behind ``z_reg[15]`` with its buffer tree, and to the
fanout of ``step`` into the shifters. The slope multiply also fell below +0.3 ns in one of them,
behind ``post_mid_slot`` through the slot span and the reciprocal table. We added these registers,
36 flops in all:

* Four flops beside ``state`` hold its decodes (READ, THETA_ZERO, ROTATE, and THETA_ZERO or
  ROTATE). They are loaded with the state at each transition and drive the CORDIC's operand
  select, start and mode.
* ``next_antenna`` and ``next_align`` hold the antenna and align amount of the next operation.
  The step into THETA_ZERO loads the reference with no shift, and a slot's preparation loads its
  owner with ``align_shift`` less the owner's shift.
* In the CORDIC, the direction of the next micro-rotation is kept in one copy for each adder
  (``turn_x``, ``turn_y``, ``turn_z``), loaded with the values that give it, and ``step`` has a
  copy for each shifter (``step_x``, ``step_y``).
* ``reciprocal_bits`` takes the table entry as the reads end and shifts up two bits a step, so each
  step of the multiply reads its pair from a flop.

Each register equals the logic it replaces in every cycle in which that logic is used, so no
cycle moves. Every CORDIC operation starts in the same cycle as before and the bench's angle
latency stays 906 cycles. ``next_align`` and ``reciprocal_bits`` rely on ``align_shift``,
``post_shift`` and ``post_mid_slot`` holding still while the drift corrector works. They do,
because all three are loaded only as a finder run starts, and no run starts while the
post-processing is busy. Slack in ns from ``make flow-place flow-cts
grade-paths GRADE=150`` on commit 374d409 and on commit 6ea445f, setup at the
slow corner:

===================  =========  =========  =========  =========
Group                Placed,    Placed,    Tree,      Tree,
                     before     after      before     after
===================  =========  =========  =========  =========
CORDIC               +0.500     +0.339     +0.084     +0.510
Drift corrector      +0.633     +0.596     +0.429     +0.607
Memory access        +1.205     +1.947     +1.096     +1.615
===================  =========  =========  =========  =========

After the tree the CORDIC's worst path is a micro-rotation (``x_reg[4]`` to ``turn_z``, 31
cells). The placed figure is lower because ``step_x[0]`` still drives 96 fF at a 0.61 ns slew
into ``turn_y`` before the repair that follows the tree. The memory access path keeps its
``a22oi_1`` with 59 fF. That gate is the read antenna's select between our request and the
finder's, which both come in the same cycle, so no register of ours can take its place.

Steering search
~~~~~~~~~~~~~~~

Steering word ``g`` (0 to 255) of ``u_steer0`` holds antennas 0, 1 and 2, and of ``u_steer1``
antennas 3, 4 and 5. Antenna ``a`` uses lane :math:`l = a \mathrm{\ mod\ } 3`, bits ``[16l+15:16l]``, with
:math:`c_I` in the high byte and :math:`c_Q` in the low byte, both 8-bit signed. With
:math:`p_a = (x_a, y_a)`, for each ``g`` in ascending order:

.. math::

   B_I = \sum_a (c_{I,a} x_a - c_{Q,a} y_a), \qquad B_Q = \sum_a (c_{I,a} y_a + c_{Q,a} x_a)
   \quad (29 \text{ bits signed})

.. math::

   b_I = \mathrm{sat}_{16}\left(\left\lfloor \frac{B_I + 2^{R-1}}{2^R} \right\rfloor\right)
   \ (R \ge 1), \qquad b_I = \mathrm{sat}_{16}(B_I)\ (R = 0), \qquad \text{same for } b_Q

.. math::

   power_g = b_I^2 + b_Q^2 \quad (32 \text{ bits unsigned})

with ``R = SEARCH[11:8]`` (``beam_shift``). The peak starts at power 0 and index 0, and
:math:`power_g` replaces it only when strictly larger, so ties go to the lowest index. Two
complex multiply-accumulates (8 by 18 bits) run each cycle, three cycles per grid point,
768 cycles in all.

For the 150 MHz grade the sums start at a register, at no cost in cycles. The rounding half is
held in ``rounding`` (15 bits), decoded from ``post_beam_shift`` at ``search_start``. The frame
control loads that shift when the finder starts and holds it until the record, so the register
keeps the value that the sums took before. In the trial the worst search path after the clock tree
at 6.667 ns ran from ``u_frame/post_beam_shift[0]`` to ``beam_i[28]`` through 33 cells with
-0.028 ns, and the products followed at +0.07 to +0.24 ns. The search still takes 780 cycles from
start to record.

The plan also registered the operands ``x_a``, ``y_a``, ``x_b`` and ``y_b`` a cycle ahead of
their multiplies, selected by the next state of ``pair_pipe``, so that the pair select would drive
only register inputs (commit 7772901). With both changes ``make flow-place flow-cts grade-paths
GRADE=150`` gave the search +0.562 ns placed and +0.303 ns after the tree, against +0.433 and
-0.028 ns on commit 374d409. The operand registers and the wider multipliers that synthesis built
behind them added 8,385 um2 to ``u_search``, and with the other fixes of the grade they took the
floorplan to 55.2% of the L, outside the start of 54% +/- 1 point (run record *New base of release
1.4*). We took them out again (commit 530442e). On the grade's SRAM clocks the search meets
without them, and the weak gate on the pair select's wide fanout, an ``o21ai_1`` into 71 fF at
1.09 ns in release 1.2, is now buffered by the layout's repair, which holds every pin to 0.6 ns of
transition (section *Routed layout*).

Record
~~~~~~

=====  ==============  =============================================================================
Bits   Field           Value
=====  ==============  =============================================================================
63:56  status          ``{3'b000, S[2:0], saturated, no_path}``. Bit 1 is set when any of the
                       frame's eight segments saturated.
55:48  first_path_tap  ``f``
47:40  elevation       ``index >> az_log2``
39:32  azimuth         ``index & (2^az_log2 - 1)``
31:0   peak_power      Best :math:`power_g`
=====  ==============  =============================================================================

``az_log2`` is ``SEARCH[2:0]`` of the frame's snapshot. The output handshake and drop rule are in
the interface specification, section *Angle record*.

Pipeline and cycle budgets
--------------------------

Unload time
~~~~~~~~~~~

The unload must issue its last SRAM write within 136 cycles of the ``seg_end`` beat at the pins,
which is the 512-chip gap between segments. Counting the ``seg_end`` beat's cycle at the pins as
cycle 0, the last write is issued to the SRAM wrapper in cycle ``2W + 6``:

=============================================================  ==========  ======  ======
Step                                                           Cycles      W = 24  W = 40
=============================================================  ==========  ======  ======
Pin register, segment close, unload start (cycles 0 to 3)      4           4       4
First pass, shift search, one tap a cycle                      W           24      40
Second pass, one tap a cycle                                   W           24      40
Read mux stages, rounding into the write register              2           2       2
Last write issued, cycle                                       2W + 6      54      86
=============================================================  ==========  ======  ======

The last accumulate lands at the start of cycle 4, the cycle in which the first read samples the
bank. The shift found by the first pass is ready for the first value of the second pass, so the
passes run back to back. The window in which a ``seg_start`` meets the running unload follows from
this table and is given in the interface specification, section *Receive stream*.

The SRAM write itself is not seen at the ports, so the bench measures ``FIGURE unload_cycles`` over
AHB. It takes the last window word (tap ``W - 1``) of a segment whose final value is known, reads
the old value while the segment runs, and after ``seg_end`` reads it again until the new value
returns. The figure counts from the cycle with the ``seg_end`` beat on the pins to the ``clk``
cycle in which that read completes, so it includes the bridge's return path and is an upper bound
of the time to the last write. It is the worst over the segments timed in the workload run.

Angle latency
~~~~~~~~~~~~~

The record must follow within 1,200 cycles of the last segment. The bench reports
``FIGURE angle_latency_cycles``, counted from the cycle in which slot 7's ``seg_end`` beat is on
the pins to the first cycle in which ``aoa_valid`` is high for that frame. One CORDIC operation
takes 17 cycles (load with the quadrant pre-rotation, then 16 iterations).

===============================================================  ===============  =========  =========
Step after slot 7's ``seg_end``                                  Cycles           W = 24,    W = 40,
                                                                                  ``m = 1``  ``m = 1``
===============================================================  ===============  =========  =========
Unload of slot 7                                                 2W + 6           54         86
Phase B start, SRAM read of the reference's visit-2 word         6                6          6
Vectoring of :math:`\theta_2`                                    17               17         17
:math:`D_2` and the slope product                                10               10         10
Set-up of the first slot                                         2                2          2
Rotations of slots ``m + 1`` to 6, 17 cycles each                17 (6 - m)       85         85
Search start                                                     2                2          2
Steering search: 256 points of 3 cycles, SRAM read, pipeline     780              780        780
Output register                                                  1                1          1
Total against 1,200                                              2W + 824         957        989
                                                                 + 17 (6 - m)
===============================================================  ===============  =========  =========

For ``m = 6`` phase B has no rotation and the search starts 2 cycles earlier (870 at ``W = 24``).
The bench of commit 8fa8c8b gave exactly these figures: 957 in the cordic case (``m = 1``), 923 in
the frames case (``m = 3``), 906 in the workload case (``m = 4``) and 870 in the cordic_m6 case.

The finder (``6W + 10`` cycles when it scans every tap) and phase A (``51 + 17m`` cycles) run while
slot 7 accumulates. The table assumes that they are done when slot 7's unload ends, which holds
when slot 7's ``seg_end`` comes ``6W + 63 + 17m`` cycles or more after slot ``L``'s (292 at most at
``W = 24``, for ``m = 5``). The front end's segments of 4,096 beats last about 4,370 cycles. The
noise case, whose segments are 64 beats long, misses this by 35 cycles in one frame and gave 958.
The threshold cases have segments of 16 beats, and in the two frames of each in which the finder
scans every tap up to tap 23 the record came 1,024 cycles after slot 7. The latency figure of the
sign-off bench is taken from the workload run.

Clocks, resets and modes
------------------------

``clk`` clocks the datapath, the register file, the SRAMs and the ``clk`` half of the bridge at
7.518 ns. ``hclk`` clocks only the AHB slave and the ``hclk`` half of the bridge at 20 ns. Both run
at 40 ns in shift mode. Setup uncertainty is 225 ps on ``clk`` and 600 ps on ``hclk``, hold
uncertainty 50 ps on both. Timing runs at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C) with 5% OCV. The PDK models the SRAMs at -55 C for the fast corner, and we use
that model there.

Resets
~~~~~~

* ``rst_n`` is asynchronous at the pin. ``u_reset`` (``lory_reset_sync`` on ``clk``) turns it into
  ``rst_early_n``, the second of two synchronizer flops without reset, so that assertion is
  synchronous too, and ``rst_late_n`` from one more flop, the net ``rst_core_n``. ``rst_early_n``
  clears the SRAM wrappers' enable pin registers synchronously. ``rst_core_n``, asserted one cycle
  later, is the asynchronous reset of the rest of the ``clk`` domain. An SRAM access therefore
  never starts with a half-reset address or data. The core leaves reset at the third or fourth
  ``clk`` edge after ``rst_n`` rises.
* ``clk`` must run for 3 cycles with ``rst_n`` low. The minimum ``rst_n`` pulse is 4 ``hclk``
  cycles, so the ``hclk`` half always sees a core reset.
* ``hresetn`` is released synchronously to ``hclk`` by the system. The AHB slave takes it directly
  on the asynchronous reset of its flops, and it is timed as an ``hclk`` input with the AHB
  budget, so the slave answers in the first cycle after release.
* Each half of the bridge takes the other domain's reset through a ``lory_reset_sync`` on its own
  clock and uses its early output, so assertion and release are both synchronous. It resets only
  the request and acknowledge flops of that half. In the ``hclk`` half it also makes the slave
  refuse transfers while the core is in reset. That copy of ``rst_n`` is released at the second or
  third ``hclk`` edge after ``rst_n`` rises, so the first transfer is accepted at least 40 ns after
  the rise, when the core (at most 30.1 ns) is out of reset.
* In ``scan_mode`` both outputs of each ``lory_reset_sync`` are its reset input, so the tester
  owns the reset.

What each reset alone does at the ports is given in the interface specification, section
*Resets*.

Crossings
~~~~~~~~~

* The bridge request crosses from ``hclk`` to ``clk`` and the acknowledge back, each through a
  ``lory_sync`` of two flops, in a four-phase handshake.
* Address, write flag and write data cross in holding registers without reset, stable while the
  request is high. Read data crosses back in a holding register, stable while the acknowledge is
  high.
* ``rst_n`` reaches each clock through its own ``lory_reset_sync``, and ``hresetn`` reaches
  ``clk`` through one.

The holding paths are bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period
with ``set_false_path -hold``, in both modes, because the handshake keeps them stable for at least
two cycles of the receiving clock. In ``func`` the ``rst_n`` paths to the synchronizers have the
same bound, and ``hresetn`` into the ``clk`` half is bounded by the AHB budget plus one ``clk``
period. One handshake takes about 6 to 10 ``hclk`` cycles.

Modes and clock gates
~~~~~~~~~~~~~~~~~~~~~

The mode ``func`` holds ``scan_mode`` and ``scan_en`` at 0 by case analysis. ``shift`` clocks
``clk`` and ``hclk`` at 25 MHz and holds ``scan_mode`` at 1, and ``scan_en`` is left free, so that
its paths to every scan flop and clock gate are timed against the tester's budget on each clock.
The paths of capture (``scan_en`` at 0) are then timed there too, at 40 ns. Because ``scan_en``
reaches both clocks, every path from it is also bounded by its 16 ns port budget plus one ``clk``
period, as ``rst_n``'s crossing into the ``hclk`` half is (run record *Shift mode with scan_en
timed*). Every clock gate is a ``lory_clock_gate`` instance with its test enable on ``scan_en``,
so all flops shift in ``shift``.

A gate's enable is a superset of the load condition of every register behind it, and the RTL keeps
each register's own load condition. A gated register therefore holds the value that it would hold
on the free clock, in every cycle. The units without a load condition of their own (the unload and
the three post-processing units) keep their gate open in every cycle in which any of their
registers would change, which includes the cycles that drain their pipelines. Enables are a flop
or a few gates of logic, because a gate's clock arrives earlier than its flops' clock by the depth
of its subtree.

Thirty-five gates are built. The seven of release 1.1 keep their place, except that the
post-processing gate ``u_drift/u_gate`` now clocks the drift corrector alone.

=====================================  ==========================================  ====================================
Gate                                   Enable                                      Sinks at ``W = 24``
=====================================  ==========================================  ====================================
``u_bank/g_quarter[q].u_gate``         Beat of an accepted segment at the          Accumulators and saturation flags of
                                       accumulate stage                            the quarter's taps, 315 or 270 flops
``u_bank/u_read_gate``                 Unload read, and the cycle after            Two read mux stages, 227 flops
``u_history/u_gate``                   Beat valid at the pin registers             Head delay and history, 95 flops
``u_cir0`` to ``u_cir5``/              The wrapper's request (``enable``)          Address and data pins, 40 flops each
``u_pin_gate``
``u_cir0`` to ``u_cir5``/              ``read_taken``, set in the cycle after an   Read data, 32 flops each
``u_read_gate``                        edge that read the macro
``u_steer0``, ``u_steer1``/            The wrapper's request                       Address, data and mask pins,
``u_pin_gate``                                                                     59 flops each
``u_steer0``, ``u_steer1``/            ``read_taken``                              Read data, 48 flops each
``u_read_gate``
``u_regs/u_write_gate``                ``reg_write``, or reset                     Configuration registers, 72 flops
``u_regs/u_record_gate``               ``record_produced`` or ``record_dropped``,  Last record and both record counts,
                                       or reset                                    96 flops
``u_frame/u_copy_gate``                ``copy_load``: ``reg_write`` of the cycle   Schedule, reference and midway copies
                                       before, set by reset                        and the schedule check, 31 flops
``u_frame/u_snapshot_gate``            Start beat, or reset                        Frame snapshot, 55 flops
``u_frame/u_post_gate``                ``finder_due``, or reset                    Post-processing copies, 68 flops
``u_frame/u_shift_gate``               ``unload_done``, or reset                   Shift table, 48 flops
``u_bridge/u_copy_gate``               ``start`` (synchronized request taken)      Transfer copy, 38 flops
``u_bridge/u_read_gate``               ``finish``                                  Read data holding register, 32 flops
``u_record/u_gate``                    ``record_load``, or reset                   ``aoa_record``, 64 flops
``u_unload/u_gate``                    Unload start, then until the last write,    The whole unload, 96 flops
                                       or reset
``u_finder/u_gate``                    Finder start, then until every stage has    The whole finder, 408 flops
                                       drained, or reset
``u_drift/u_gate``                     Each step of the drift corrector, its       Drift corrector and CORDIC,
                                       working states and the CORDIC, or reset     452 flops
``u_search/u_gate``                    Search start, then until the record is      The whole search, 454 flops
                                       loaded and every stage has drained, or
                                       reset
=====================================  ==========================================  ====================================

The pre-sums, the sample copies, the input stage, memory access, the frame and gap state, the
sticky status, the handshake flops of the bridge, ``aoa_valid``, and the enable, write and read pins
of the SRAMs with ``read_taken`` run on the free clock, 990 of the 4,997 flops on ``clk`` in the
synthesized netlist of commit 16798bd (1.1 had 2,227). A gated branch holds its values while
idle, which is how the bank holds the window for the unload.

The finder's enable is the OR of ``finder_start``, ``post_abort``, its stage flags (``setup``,
``searching``, ``issuing``, the grant pipe and the valid flag of every pipeline stage),
``threshold_busy``, ``finder_done`` and a two-cycle delay of its flush. The search's enable is the
OR of ``search_start``, ``post_abort``, ``issuing``, a nonzero issue wait, the grant and pair pipes,
every valid flag of its pipeline, ``finishing``, ``record_ready`` and a three-cycle delay of its
flush. The drift corrector's enable is the OR of ``finder_start``, ``post_abort``, ``finder_done``,
the steps out of ``WAIT_MID`` and ``WAIT_LAST``, ``record_load``, the states ``READ`` to
``ROTATE``, its start pulses, its grant pipe and the CORDIC's busy and done flags. The unload's
enable is the OR of ``start``, ``armed``, ``read_request``, both tag valid flags and
``cir_write_enable``.

The cases that the enables must cover are these:

=============================  ==============================================================
Case                           Behaviour
=============================  ==============================================================
Reset                          Gates whose flops have a reset are open while ``rst_core_n`` is
                               low, so that the flops also take their reset value at a clock
                               edge. The SRAM and bridge gates clock flops without a reset and
                               stay closed: their requests come from flops that reset, and
                               ``read_taken`` clears synchronously with ``rst_early_n``.
First cycle after each reset   ``copy_load`` resets to 1, so the configuration copy takes the
                               registers' reset values at the first edge. Every other gate opens
                               only with its unit's work.
Register written in the cycle  The enable is high in the cycle of the write itself, so the edge
its gate closes                that ends it is delivered. A configuration write reaches the copy
                               one cycle later through ``copy_load``. A unit's last change (the
                               clear of ``finder_done``, ``record_ready``, ``cir_write_enable``
                               or a start pulse) happens at an edge whose cycle still holds the
                               flag in the enable.
Abort during post-processing   ``post_abort`` opens all three post-processing gates for the
                               flush, and the flush delays keep the finder and search open until
                               their first and last flags and coefficient word have settled.
                               The drift corrector stays open until its CORDIC is idle.
AHB read of a CIR or steering  The bridge's request raises the wrapper's enable in the cycle that
word while the pins are gated  it is issued, whether it wins the port or not, so the pins load
                               with the winner's address. ``read_taken`` opens the read data gate
                               at the edge after the macro read, two cycles before ``mem_done``.
AHB write of a steering word   The macro's output does not change on a write, ``read_taken``
                               stays low, and the read data keeps the last word read, as on the
                               free clock.
=============================  ==============================================================

The gate checks of the bench compare every gated group with a copy of its unit whose gates are
held open by the test enable, in every cycle of every bench run, and count the gated edges of every
gate against its enabled cycles.

A core reset that comes while a read is at the macro clears ``read_taken``, so the wrapper's read
data register misses that word and keeps the one before it until the wrapper's next read. The gate
checks skip the compare of that register in this gap and assert instead that no unit loads it
there. Each reader is checked on its own load condition, and a unit in reset loads nothing, except
the bridge, whose read data register has no reset:

================  ===============================  ====================================================
Reader            Loads the read data when         Wrappers
================  ===============================  ====================================================
``u_finder``      ``word_arrives``                 The CIR port's antenna, ``u_mem.post_antenna[2]``
``u_drift``       ``word_arrives`` in ``READ``     The CIR port's antenna, ``u_mem.post_antenna[2]``
``u_bridge``      ``finish`` of an SRAM access     ``u_cir<a>`` for ``u_mem.bridge_antenna[2]``, or
                                                   the steering wrapper of that antenna when
                                                   ``u_mem.bridge_steer[2]``
``u_search``      ``word_arrives``                 ``u_steer0`` and ``u_steer1``
================  ===============================  ====================================================

The unload only writes the CIR SRAMs, and the register file has no SRAM behind it. The design keeps
the rule because the core reset, which clears every reader and the return stages of memory access,
falls at the edge that cuts the read, one edge after the reset of the SRAM pin registers. The
reader would load the cut read's word two edges later. The planted fault ``reader_late_reset`` of
both sign-off configurations gives the finder and memory access their reset two edges after the
rest of the core, and the floor_reset run of the gate checks must fail on this rule.

Memories
--------

* ``u_cir0`` to ``u_cir5`` are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros in
  ``lory_sram_256x32``. ``u_cir<a>`` holds the windows of antenna ``a`` as ``{I, Q}`` words at
  :math:`128P + W \cdot visit + k`.
* ``u_steer0`` and ``u_steer1`` are ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros in
  ``lory_sram_256x48``. They hold the coefficients of antennas 0 to 2 and 3 to 5 at the grid index.

A request in cycle 0 is captured by the wrapper's pin registers at edge 1, the SRAM is clocked at
edge 2 and the read data register loads at edge 3, so read data is valid in cycle 3 and held until
the next read. The access time is 5.2 ns at the slow corner, so nothing sits between the macro and
these registers, and all pin registers are placed at the macro's pins.

The reference antenna has three visits a frame, so a parity half holds 3 x 24 = 72 words (120 at
``W = 40``) and two frames fit in 256. The post-processing of one frame reads its half while the next frame
writes the other. Words above :math:`3W` (reference antenna) or ``W`` (others) in each half are not
written.

BIST pins are tied off and ``A_DLY`` is tied to 1. The CIR SRAMs' bit masks are tied to all ones.
The steering SRAMs' bit masks are driven from the lane mask, 16 bits per lane, so an AHB write
changes only its own antenna's 16 bits. 880 pins are tied (110 per macro).

``u_mem`` arbitrates each SRAM port in the order unload writes, then post-processing reads, then
AHB accesses. The unload is never refused. An AHB access waits for a cycle in which the datapath
does not use that SRAM. The longest wait is an unload's run of writes, about ``W + 2`` cycles.
The outcomes of accesses that meet on one SRAM are in the interface specification, section
*Conflicts*.

Area and outline
----------------

Synthesis and window length
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis counted the full design at 24, 32 and 40 taps (run record *Sizing by window
length*): 33,387, 37,135 and 40,525 logic cells, buffers and tie cells left out. Each tap costs
about 450 logic cells and the rest of the block about 20,850, so 32,000 cells would need about 21
taps, below the accepted range. ``WINDOW_TAPS`` is therefore 24, the accepted length nearest
32,000 logic cells (4% over). The figures at 24 taps, with the flops counted in the same netlist:

=========================  ===========  ==========  =====
Unit                       Logic cells  Area (um2)  Flops
=========================  ===========  ==========  =====
Input stage                78           3,821       78
Sign history               346          6,960       95
Tap bank                   12,538       215,303     2,117
Unload                     561          9,400       96
Frame control              1,333        21,968      250
Memory access              709          8,424       28
SRAM wrappers (8)          686          33,969      670
First-path finder          4,019        54,452      406
Drift corrector            3,577        52,901      455
Steering search            8,038        97,149      451
Record                     198          4,566       67
Registers                  720          13,704      166
AHB slave                  266          5,753       79
Bridge, ``clk`` half       285          5,996       77
Top level                  33           886         3
Total                      33,387       535,253     5,038
=========================  ===========  ==========  =====

The plan had estimated 34,000 cells and about 4,300 registers at 32 taps. The bank came out within
2% of its estimate, and the finder, drift corrector and search larger. All flops become scan flops
(``sg13g2_sdfrbpq_1`` or ``_2``), which the outline counts. The SRAM area is exact from the macros' LEF:

.. math::

   A_{mem} = 6 \times 416.64 \times 118.78 + 2 \times 596.48 \times 118.78
   = 0.4386\ \mathrm{mm^2}

Outline
~~~~~~~

The outline is an L, a bounding box of 1.4 to 1 with its north-east quarter notched for the
receive front end's digital block. The floorplan derives it from the synthesized netlist after the
scan swap. For the frozen RTL (commit 9eef4b4) its cells measure 608,573 um2 and the macros
438,631 um2, 1,047,204 um2 together. At the starting utilization of 54%, counting cells and macros:

.. math::

   A_L = \frac{A_{cell} + A_{mem}}{0.54} = \frac{0.6086 + 0.4386}{0.54} = 1.939\ \mathrm{mm^2},
   \qquad A_{box} = \frac{A_L}{0.75} = 2.586\ \mathrm{mm^2}

.. math::

   H = \sqrt{A_{box}/1.4} = 1{,}359\ \mathrm{\mu m}, \qquad B = 1.4\,H = 1{,}903\ \mathrm{\mu m}

Half the width is snapped to the 0.48 um site and half the height to whole 3.78 um rows, so that
the notch corner falls on both. The box is then 1,902.72 x 1,360.80 um (3,964 sites by 360 rows, a
ratio of 1.398) and the notch 951.36 x 680.40 um. The L holds 1,941,916 um2 and the start is
53.9%. The die is the bounding box, and the notch spans from (951.36, 680.40) um to the die's
north-east corner. The core keeps a margin of 21 sites (10.08 um) and 3 rows (11.34 um) inside the
die for the pins, so it runs from (10.08, 11.34) to (1,892.64, 1,349.46) um, 1,882.56 x
1,338.12 um.

From release 1.2 the floorplan keeps this die and only reports beside it the size that the
netlist would give. The netlist with 1.1's registers would have widened the die by four sites
(1,904.64 um), which moves the east macros and pins, while the chip's floorplan needs 1.1's
abstract. A larger netlist raises the utilization instead, which the floorplan check holds to its
target.

The macros with a 40 um channel and 20 um halos take about 0.72 mm2
(6 x 456.64 x 178.78 + 2 x 636.48 x 178.78 um2). That leaves 1.22 mm2 for 0.61 mm2 of cells, a
placement density near 50%.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 9eef4b4. A later change to it needs a reason from a report, a review or
a failing test, and the commit message gives that reason. The outline derived above is frozen with
it: a die of 1,902.72 x 1,360.80 um and a core of 1,882.56 x 1,338.12 um, sized for a utilization
of 54% over the L. The released layout is that of commit e5adc5e, whose floorplan script changed
last at commit 36ac233 (the notch obstructions, section *Floorplan*).

Release 1.2 changes the RTL after the freeze, with the outline, pins and pin order kept. The
reason is the power figure of release 1.1's release run, 29.7 mW against the 30 mW budget, and a
base without spare cells (sections *Power recovery of release 1.2* and *Release 1.2*).

Floorplan
---------

The notch carries a placement blockage within the core margin of its edges, obstructions on every
layer up to TopMetal1, no grid and no pins. On the two layers that carry pins at its inner edges
(Metal2 and Metal3) the obstructions stop one minimum spacing (0.21 um) short of those edges, so
that a pin keeps its spacing and no wire or patch of ours fits beyond the edge. SRAM signal pins lie on one
long edge on Metal2, and their supply pins are Metal4 stripes across the macro. Each SRAM keeps a
40 um channel on its pin side and a 20 um halo elsewhere as placement blockages, and gaps of up to
200 um between facing macros carry soft blockages. The places and figures in this section come
from the released layout (commit e5adc5e) unless another run is named.

============  ======================================  ====  =====  ==========================================
Macro         Lower-left to upper-right (um)          Turn  Pins   Place
============  ======================================  ====  =====  ==========================================
``u_cir0``    (10.08, 1228.50) to (426.72, 1347.28)   R0    south  North edge of the west wing
``u_cir1``    (446.88, 1228.50) to (863.52, 1347.28)  R0    south  Beside ``u_cir0``, one halo apart
``u_cir2``    (10.08, 771.12) to (128.86, 1187.76)    R90   east   West edge, 40 um below ``u_cir0``
``u_cir3``    (10.08, 173.88) to (128.86, 590.52)     R90   east   West edge, west pins above it
``u_cir4``    (1773.60, 173.88) to (1892.38, 590.52)  R270  west   East edge, above ``u_steer1``'s channel
``u_cir5``    (1306.56, 548.10) to (1723.20, 666.88)  R0    south  Under the notch, 50.4 um clear of ``u_cir4``
``u_steer0``  (10.08, 11.34) to (606.56, 130.12)      MX    north  South-west corner
``u_steer1``  (1296.00, 11.34) to (1892.48, 130.12)   MX    north  South-east corner
============  ======================================  ====  =====  ==========================================

The eight macros are 3,693 um wide together, against 3,805 um of horizontal edge, so three CIR
SRAMs stand rotated on the vertical edges. A rotated SRAM has its Metal2 pins on a vertical edge,
reached on Metal3, and its Metal4 supply stripes run horizontally.

No unit is confined to a region, and placement is timing and routability driven. In the first
placement the bank fills the west wing inside the CIR SRAMs, one cluster for each quarter, and the
input stage and sign history sit at the notch's inner corner next to the beat pins. The finder,
drift corrector and steering search spread over the south part, the search towards ``u_steer1``,
and the registers, bridge, AHB slave and record lie next to the south pins.

The rotated SRAMs are kept. Routing reached all their pins with no router marker (run record
*Routing, run 1*), and the first whole sign-off run passed routing, the grid, DRC and LVS (run
record *First whole sign-off run*). The fallback floorplan was therefore not used. It has no
rotated macro: ``u_cir2`` and ``u_cir3`` would form a second row in the west wing, and ``u_cir4``
would move beside ``u_cir5`` under the notch's south edge, with the beat, sign and marker pins on
the notch's west edge only.

Pin sides
~~~~~~~~~

======================================================  ====  ========================================
Ports                                                   Pins  Edge
======================================================  ====  ========================================
Beats, signs, markers                                   78    Inner edges of the notch, 10 to 240 um
                                                              from its corner, 39 on each edge
AHB (``ahb_*``), angle record (``aoa_*``)               164   South, x from 636.48 to 1,266.24 um,
                                                              30 um inside the steering SRAMs
``clk``, ``rst_n``, ``hclk``, ``hresetn``, scan ports   24    West, y from 615.72 to 745.92 um,
                                                              25 um clear of ``u_cir3`` and ``u_cir2``
======================================================  ====  ========================================

Pins on horizontal edges are on Metal2 and on vertical edges on Metal3, 1 um long, spread evenly
over their span. The 164 south pins share 630 um, and the 78 notch pins 460 um.

Routed layout
~~~~~~~~~~~~~

The layout of the frozen RTL went through placement, the clock tree with its repair, routing and
extraction. Timing below comes from the flow's final report on its own extraction of the routed
wires, at both corners with 5% OCV, for the released layout (commit e5adc5e). The routed
utilization is that of ``make targets`` on the same layout.

====================================================================  ==========================
Result                                                                Value
====================================================================  ==========================
Utilization over the L after placement, repair buffers included       55.3% (1,073,778 um2)
Utilization over the L routed, with the tree and repair               56.8%
Worst setup slack, slow corner and fast corner                        +0.811 ns, +2.886 ns
Worst hold slack, fast corner and slow corner                         +0.069 ns, +0.172 ns
Tap accumulate paths, setup, slow corner and fast corner              +1.132 ns, +4.730 ns
Tap accumulate paths, hold, slow corner and fast corner               +0.600 ns, +0.212 ns
Detailed routing markers, antenna violations                          0, 0
Scan chains 0 to 7 on ``clk``, chain 8 on ``hclk``                    619 or 620 flops, 79 flops
====================================================================  ==========================

The scan flops are in the timed netlist. Hold is repaired after the clock tree with a margin of
0.1 ns on estimated wires. Sign-off's own extraction of the released layout gives +0.712 ns of
setup slack and +0.058 ns of hold slack in both modes (section *Release run*).

From the 150 MHz grade's base on, the layout's constraints hold every pin to 0.6 ns of transition
(``set_max_transition`` in ``constraints/flow.sdc``), below the library's own limits, which
sign-off's modes keep. A weak gate that drives a wide fanout, such as release 1.2's ``o21ai_1`` at
1.09 ns on the search's worst path, is then buffered by the repair after placement and after the
tree, not left to where the placer puts its loads. In the grade's layout this took the repair
buffers from 4,671 to 6,445 and the routed utilization from 57.83% to 58.24% of the L, of the
61.7% allowed (``make flow-final`` of commits 79fb0da and 6ecef09).

Derivative layout with the north-west notch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The anchor's derivative chip places the receive front end's digital block at the north-west
corner of the block's slot. The derivative layout holds the same design as mainline's: the RTL,
the synthesized netlist, the constraints and their port budgets, ``WINDOW_TAPS`` = 24, the eight
macros, 35 clock gates, nine scan chains and 12 spare clusters of 20 cells. Every pin keeps its
name, width and interface. Only the floorplan, the pins, the grid's outline, the clock tree and
the scan order are its own, derived below from the data flow as mainline's were. Mainline's
layout, with the north-east notch, stays as released in 1.5. The derivative's floorplan hooks are
in ``flow/nw`` (its configuration reads mainline's and replaces the macro places, notch, pins and
rows), and ``make LAYOUT=nw`` builds it in ``build/nw``.

Outline
^^^^^^^

The die is mainline's bounding box, 1,902.72 x 1,360.80 um (1.398 to 1), and the notch is its
north-west quarter, from (0, 680.40) to (951.36, 1,360.80) um, with mainline's proportions. The
L holds the same 1,941,916 um2, so the starting utilization over the L, measured as mainline's
floorplan check measures it, is mainline's (54% +/- 1 point, section *Targets that sign-off does
not measure*), and the routed bound is the one derived there, 61.7% of the L. The core keeps
mainline's margins, (10.08, 11.34) to (1,892.64, 1,349.46) um. The notch carries a placement
blockage out to the core margin of its edges, from (0, 669.06) to (961.44, 1,360.80) um, and
obstructions on every layer up to TopMetal1. On Metal2 (pins on its south edge) and Metal3 (pins
on its east edge) the obstructions stop 0.21 um short of the edge that carries pins. Rows that
reach into the keep-out start again east of it, and rows inside it are removed. The notch holds
no cell, wire, grid or pin of ours.

Data flow
^^^^^^^^^

The beats, signs and markers enter at the notch's inner corner (951.36, 680.40). The input
stage, sign history and tap bank take the east wing beside that corner, as they take the west
wing in mainline's layout. The unload writes each antenna's CIR SRAM, so the six CIR SRAMs ring
the bank: two on the east wing's north edge, one on its east edge, and three in the south part,
where the finder and drift corrector read them. The search reads the steering SRAMs at the south
corners, and the registers, record, bridge and AHB slave lie between them, at the south pins.

The macros are mainline's mirrored east for west, which keeps the distances between the bank,
the CIR and steering SRAMs and the post-processing units, with two changes that the west edge's
pins need: ``u_cir4`` stands as high on the west edge as the notch's keep-out allows, and
``u_cir5`` stands over 200 um east of it. The clock, reset and scan pins are not mirrored, since
they stay on the west edge, so the distances below change (finding N4 of the design review's
*Review of the derivative floorplan*, with the bank's centre taken in the middle of its wing):

=============================================  ==========  ========  ===========================
Distance                                       Derivative  Mainline  Budget that it meets
=============================================  ==========  ========  ===========================
``clk`` pin to the clock root at the bank      2.08 mm     0.81 mm   Mean latency 2.25 ns
Reset and scan pins to the bank                +1.27 mm              ``rst_n`` bound, scan 40%
``hclk`` pin to the AHB slave                  1.05 mm     1.53 mm   ``hclk`` latency 6.0 ns
Bank to the farthest CIR SRAM (``u_cir4``)     1.66 mm     1.73 mm   Unload write, one period
=============================================  ==========  ========  ===========================

Macros
^^^^^^

============  ========================================  ====  =====  ============================================
Macro         Lower-left to upper-right (um)            Turn  Pins   Place
============  ========================================  ====  =====  ============================================
``u_cir0``    (1476.00, 1228.50) to (1892.64, 1347.28)  R0    south  North-east corner of the east wing
``u_cir1``    (1039.20, 1228.50) to (1455.84, 1347.28)  R0    south  Beside ``u_cir0``, one halo apart
``u_cir2``    (1773.60, 771.12) to (1892.38, 1187.76)   R270  west   East edge, 40 um below ``u_cir0``
``u_cir3``    (1773.60, 173.88) to (1892.38, 590.52)    R270  west   East edge, above ``u_steer0``'s channel
``u_cir4``    (10.08, 249.48) to (128.86, 666.12)       R90   east   West edge, up to the notch's keep-out
``u_cir5``    (330.24, 548.10) to (746.88, 666.88)      R0    south  Under the notch, 201.4 um east of ``u_cir4``
``u_steer0``  (1296.00, 11.34) to (1892.48, 130.12)     MX    north  South-east corner
``u_steer1``  (10.08, 11.34) to (606.56, 130.12)        MX    north  South-west corner
============  ========================================  ====  =====  ============================================

The floorplan hook finds each macro by its wrapper's name and computes these places from the
core, the macros' LEF sizes, the halo and the channel, and snaps them to the site and row grid.
All orientations are among the LEF's symmetries (X, Y, R90). Each SRAM keeps mainline's 40 um
channel on its pin side and 20 um halo elsewhere as hard placement blockages, and gaps of up to
200 um between facing macros carry soft blockages. ``u_cir5`` stands more than 200 um east of
``u_cir4``'s pin edge, so that no soft blockage covers the 118 um of ``u_cir4``'s pins that face
it and their registers can stand at them. Its east halo ends at 766.88 um, west of the notch's
south pins. The hook stops the floorplan on a macro outside the core, in the notch's keep-out, or
within a halo of another.

Pins
^^^^

======================================================  ====  ==================================================
Ports                                                   Pins  Edge
======================================================  ====  ==================================================
Beats, signs, markers (``rx_*``, ``sts_*``, ``seg_*``)  78    Notch's inner edges, 10 to 180 um from its corner:
                                                              39 on its south edge (Metal2, x from 941.28 down
                                                              to 771.36 um) and 39 on its east edge (Metal3, y
                                                              from 690.48 to 860.58 um), about 4.5 um apart
AHB (``ahb_*``), angle record (``aoa_*``)               164   South (Metal2), x from 636.48 to 1,266.24 um,
                                                              30 um inside the steering SRAMs
``clk``, ``rst_n``, ``hclk``, ``hresetn``, scan ports   24    West (Metal3), y from 175.14 to 224.28 um, between
                                                              ``u_steer1``'s channel and ``u_cir4``'s halo
======================================================  ====  ==================================================

The groups are mainline's, found by name, and each port must match exactly one. Within a group
the names are sorted as mainline sorts them, and the front end's first half takes the south edge.
The notch pins stand 10 to 180 um from the corner, not 240 as in mainline, so that the south row
ends east of ``u_cir5``'s halo. The hook stops the floorplan if it would not. The west pins take
the edge between ``u_steer1``'s channel and ``u_cir4``'s halo, 5 um clear of each, and the hook
stops the floorplan if that span is under 40 um. Pins are 1 um long. Each row is spread evenly
between its end points and each pin is then snapped to the project's own track grid, which the
floorplan lays on Metal1 to Metal5 on the cells' site and row pitches (0.48 um in x, 0.42 um in
y), not on the kit's default tracks: Metal2 pins to 0.48 um in x and Metal3 pins to 0.42 um in
y. A row's pitch therefore varies by one track (finding N3). As built (pin table of the
*Integration notes*, section *Derivative layout*), the notch's south row runs from x = 941.28 to
771.36 um, 4.32 or 4.80 um apart, its east row from y = 690.48 to 860.58 um, 4.20 or 4.62 um
apart, and the west row from y = 175.14 to 224.28 um, 2.10 or 2.52 um apart. The placed-design
check holds each group to its edge and span.

Grid
^^^^

The grid is mainline's (section *Power grid and IR drop*) over the new outline: Metal1 rails on
every row, TopMetal1 straps 2.2 um wide, a VDD and VSS pair every 37.8 um, as the block's supply
pins, Metal5 stripes over the upright SRAMs and direct TopMetal1 connections to the rotated ones.
TopMetal2 is left to the chip. The notch's obstructions cut every strap that would cross the
notch, so the straps over the west half end at the notch's south edge, and the rows' rails end at
the keep-out. The chip's TopMetal2 straps are assumed as for mainline, each rail's straps 150 um
apart, feeding our straps where they cross; the feed points follow the final layout
(``signoff/lory_aoa_nw.power.toml``). Static IR drop must stay within 3% per rail, split as in
mainline's table.

Clock
^^^^^

``clk`` enters on the west edge below the notch. As in mainline, one root buffer at the mean place
of the bank's registers takes every load, so that the trunk runs from the pin to the bank, and the
tree is built below it. The trunk is longer than mainline's: from the pin at (0, 175) um to the
bank in the east wing it is about 2 mm against about 0.8 mm. The tree builder buffers it as part
of the tree. In the trial it put an ``sg13g2_buf_16`` at the pin and another about midway, at
(686, 495) um, so that no segment of the trunk is longer than about 1 mm, and the trunk cost
0.24 ns of mean latency at the slow corner over mainline's (run record *Trial of the derivative
layout*). The review had asked for trunk buffers at most 600 um apart (finding N1). We keep the
tree builder's two, because ``make targets`` holds the routed layout to the latency budget and
sign-off's clock slew limit holds at every register. The tree's budgets are
mainline's (section *Clock budgets*): mean latency at most 2.25 ns, skew at most 4% of the period,
port registers within 2% of the mean. The SRAM clocks are planned as in mainline (section *SRAM
clocks of the grade*): each macro hangs on a buffer of its own, fed from its wrapper's read gate's
free-clock net and standing at that gate, so that it is clocked inside the read window
(-1.0 to 0.0 ns from its read registers). ``hclk`` runs from the same edge to the AHB slave at the
south pins.

Scan
^^^^

Flops are swapped before the outline is sized and stitched by location after the first global
placement in the derivative's own placement, by mainline's hook: chains 0 to 7 on ``clk`` in
equal parts and chain 8 on ``hclk``, with ``scan_in`` and ``scan_out`` on the west edge. No chain
crosses a clock domain or ends on a synchronizer's first stage.

Checks
^^^^^^

The placed-design check that holds mainline's layout to this section's targets holds the
derivative to its own: the notch's corner, pin sides by the table above, keep-outs, macro
orientations and pin sides, chains and routing layers. It must fail on a derivative layout with
a pin moved to a wrong edge (``scan_in[0]`` moved to the east edge fails ``pins_clock_reset_scan``).
``make LAYOUT=nw`` passes the notched quarter (``--notch north-west``) to it, to ``make targets``
and to the faults that plant a cell in the notch, so that the targets search the north-west
quarter of the derivative's routed layout (finding N2). Sign-off judges the derivative under ``signoff/lory_aoa_nw.toml``
(133 MHz) and ``signoff/lory_aoa_nw_150.toml`` (150 MHz), with the same modes, crossings, checks
and targets as mainline's.

Cost-down derivative with 512-word CIR memories
-----------------------------------------------

The anchor's cost-down chip takes Lory-AOA with three 512-word CIR SRAMs in place of six 256-word
ones. Each new macro holds the windows of two antennas, 256 words per antenna as before, so two
frames still fit. The steering SRAMs, the register map, every port and its budget, the records
(bit-exact to the model), the cycle budgets and both clocks stay. What changes is where two
requests can meet on one SRAM, the read path of the larger macro, and the outline, which shrinks
with the macro area. Mainline's design and both of its released layouts stay as they are.

Memory set
~~~~~~~~~~

===========  ===================================  ========  ==================================
Wrapper      Macro                                Antennas  Words
===========  ===================================  ========  ==================================
``u_cir01``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``  0 and 1   Antenna ``a`` at
``u_cir23``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``  2 and 3   :math:`256\,(a \mathrm{\ mod\ } 2) + A`,
``u_cir45``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``  4 and 5   with ``A`` from section *Unload*
===========  ===================================  ========  ==================================

Antenna ``a`` lives in the macro of ``a >> 1``, the even antenna in the lower half. Each wrapper
(``lory_sram_512x32``, macro ``u_macro``) has mainline's structure with a 9-bit address: pin
registers at the macro, the enable cleared by ``rst_early_n``, and a read data register behind
its own read gate that holds the last word read. Bit masks are tied to all ones and BIST pins are
tied off as in mainline. The macro area falls from 438,631 to 380,859 um2
(:math:`3 \times 416.64 \times 191.34 + 2 \times 596.48 \times 118.78`).

The RTL selects the memory set with the define ``LORY_CIR512``. Without it every file elaborates
exactly as before, so mainline's synthesized netlist does not change. The derivative's design
description (``design_cir512.json`` and ``design_cir512_150.json``) sets the define for the RTL
and the bench, and ``make LAYOUT=cir512`` synthesizes and lays it out in ``build/cir512``.

Requests on a shared macro
~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_mem`` arbitrates each macro as mainline arbitrates each SRAM: unload writes first and never
refused, then post-processing reads, then AHB. A request uses a macro when it addresses either of
the macro's antennas. The macro is single-ported and takes one access a cycle, so the finder's
reads of a pair in consecutive cycles do not meet. Two requests meet only where one unit's request
addresses one antenna of a macro and another's the other antenna, or the same antenna:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests in one cycle
     - Outcome
   * - Unload write of antenna ``a``, finder or drift read of ``a`` or of its pair ``a XOR 1``
     - The write is served and the read is refused. The reader asks again in the next cycle,
       so each refused cycle moves that read, and every later finder compare, one cycle later.
       Mainline refuses only a read of ``a``.
   * - Unload write or post-processing read on the macro, AHB access to either antenna
     - AHB waits for a cycle in which neither uses the macro.
   * - Finder and drift corrector
     - Never together: the drift corrector reads only after the finder is done.
   * - Two unloads
     - Never together: one unload runs at a time.

A granted read's word is valid in the read data register three cycles after the grant, and its
reader takes it in that cycle. The register holds it until the next read of the same macro, which
may come in the next cycle, so no reader may take it later. This is mainline's rule, which there
held a word longer only because each SRAM served one antenna.

An unload writes its ``W`` words in cycles ``W + 7`` to ``2W + 6`` after its own ``seg_end``
beat. The finder asks for antenna ``a`` of tap ``t`` in cycle ``2W + 10 + 6t + a`` after slot
``L``'s ``seg_end`` beat and compares the tap in cycle ``2W + 22 + 6t``, later by one cycle for
every cycle in which an unload refuses one of its reads (section *Floor rejection*). Only a
segment that ends ``7W + 2`` cycles or less after slot ``L`` (170 at ``W = 24``) can move a
compare, and only while the finder still reads that segment's antenna or its pair. Within a frame
that segment is slot 7, the reference antenna ``r``. Segments shorter than the front end's can
bring the next frame's first slots into that span too, and the same rule applies to each of them.

A run of ``W`` writes on macro ``j`` that begins in the cycle in which the finder asks for antenna
``k`` of a tap delays the compares that follow by:

=========================================  ==========================================
Memory set                                 Delay in cycles
=========================================  ==========================================
Derivative, ``k`` = ``2j`` or ``2j + 1``   ``W``
Derivative, other ``k``                    ``W - ((2j - k) mod 6)``
Mainline, run on antenna ``a``             ``W`` for ``k = a``, else ``W - ((a - k) mod 6)``
=========================================  ==========================================

So the derivative differs from mainline only where the run begins at the pair's read. For an even
reference antenna that read comes after ``r``'s, and the derivative delays by ``W`` where mainline
delays by ``W - 5``. For an odd one it comes before, and the difference is one cycle. The model
gives the compare cycles of both memory sets (``finder_compare_cycles``). The bench's
``pair_stall`` case, generated from it, takes ``r = 0`` and ends slot 7 160 cycles after slot 6,
so that its first write meets the finder's read of antenna 1 at tap 22. The compare of tap 22
then moves from cycle 202 to 226, where one SRAM to an antenna would keep it at 202, and the
bench reads STATUS bit 6 clear in cycles 203 and 226 and set in cycle 227.

The drift corrector's reads can be refused in the same way by an unload of the next frame,
including one of the reference antenna's pair, which it reads at each visit. Each refused cycle
delays that read and the record by one cycle. With the front end's segments the record is out long
before the next frame's first unload, so this takes short test segments. The cycle counts of
section *Pipeline and cycle budgets* stay as they are, so unload time is ``2W + 6`` cycles and the
angle latency ``2W + 824 + 17(6 - m)`` cycles, plus one cycle for each refused read where segments
are short enough to cause one.

CIR readback
~~~~~~~~~~~~

Software sees the CIR window of the interface specification unchanged: word ``w`` of antenna ``a``
at ``0x2000 + a * 0x400 + w * 4``, as the unload wrote it. Only the wait states change. An access
waits until neither antenna of its macro is used by the datapath, counted from the cycle in which
the bridge's request reaches ``u_mem``. While the finder runs, each macro is busy in two
consecutive cycles of every six, so a read waits at most two cycles. The longest wait is ``W + 4``
cycles: the request comes as the finder reads the macro's first antenna, an unload of that antenna
starts its run two cycles later, and after the run the finder's two retried reads go first. Read
data follows 3 cycles after the grant. Mainline's longest wait is ``W + 2``. A read of one antenna
while its pair is unloaded returns the stored word, because the unload writes only its own
antenna's half, and a read of the antenna being unloaded follows mainline's rule for a CIR read of
the frame being written.

Read path of the 512-word macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the kit's Liberty, at 0.107 ns of clock and data slew and 10 fF on the output, without
derate (``tests/review/cir512_sram.tcl``, and the same netlist with the 256x32):

==========================================  ===============  ===============
Clock to ``A_DOUT``, rise and fall          512x32           256x32
==========================================  ===============  ===============
Slow corner (1.08 V, 125 C)                 6.45, 6.34 ns    5.20, 5.08 ns
Typical corner                              3.85, 3.79 ns    3.10, 3.03 ns
Fast corner (SRAM at -55 C)                 2.38, 2.34 ns    1.91, 1.88 ns
==========================================  ===============  ===============

The fast corner pairs the SRAMs' -55 C views with the cells' -40 C ones, as for mainline. The input
pins' setup and hold times of the two macros agree within 0.01 ns. With the macro and its read
register (``sg13g2_sdfrbpq_1``, 0.32 ns of setup) clocked together, slow corner:

=========================================================  ==========  ==========
Term                                                       150 MHz     133 MHz
=========================================================  ==========  ==========
Period less the setup uncertainty                          6.442       7.293
Clock to output with the 5% late derate                    -6.77       -6.77
Setup of the read register                                 -0.32       -0.32
Slack at :math:`o = 0`                                     -0.65       +0.20
=========================================================  ==========  ==========

A one-cycle read at 150 MHz therefore needs the macro clocked at least 0.65 ns before its read
register at the slow corner, plus the derate on the clock branches that they do not share. That
derate is :math:`0.05\,(2 d_m + |o|)`, with :math:`d_m` the delay of the macro's own branch, which
is about 0.08 ns for a buffer of 0.2 ns at :math:`o = -0.9` ns. We weighed three ways:

* Macro clocked earlier. No cycle changes. The macro's inputs lose as much setup as the clock
  gains, of which they have over 5 ns, and their hold gains. Cost: the tree must put each
  512-word macro 0.9 ns or more ahead of its read registers at the slow corner, against about
  0.4 ns in mainline.
* A two-cycle read. The read register would load at edge 4, with a multicycle path and its proof.
  The macro's output must then hold through edge 3, so no access may follow a read on the same
  macro in the next cycle. The finder reads the two antennas of a macro back to back, so its
  order would change, every CIR read would take a cycle more, and the finder's compares, the
  drift corrector's reads and AHB reads would move.
* One more read stage. A register behind the read register does not shorten the macro's path, so
  this too comes down to the read taking two cycles, with the costs above.

We clock the macros earlier. The offset :math:`o` is defined as in section *SRAM clocks of the
grade*, against the earliest read register for the upper bound and the latest for the lower. A
tree's offsets scale with the corner, so the fast corner's offset is about half the slow one's,
and the window is given per corner:

=================  =============================  ==============================================
Corner             Window for the 512-word SRAMs  Set by
=================  =============================  ==============================================
Slow               :math:`-1.8 \le o \le -0.9`    Read setup at 150 MHz (+0.25 ns at -0.9 on the
                                                  Liberty); inputs keep over 3.8 ns of setup
Fast               :math:`-1.8 \le o \le 0.0`     Read register hold (+0.45 ns at -1.8); read
                                                  setup holds at any offset in the window
=================  =============================  ==============================================

Both clocks use the same window. The steering SRAMs keep mainline's, -1.0 to 0.0 ns at both
corners. The figures, with 5% OCV on the Liberty and without wires (input rows at the worst pin of
each kind):

=====================================  ========  ========  ========  ========
:math:`o` (ns)                         0         -0.90     -1.35     -1.80
=====================================  ========  ========  ========  ========
Read setup, slow, 150 MHz              -0.651    +0.249    +0.699    +1.149
Read setup, slow, 133 MHz              +0.200    +1.100    +1.550    +2.000
Read register hold, fast               +2.253    +1.353    +0.903    +0.453
``A_MEN`` setup, slow, 150 MHz         +5.673    +4.773    +4.323    +3.873
``A_DIN`` hold, slow                   -0.609    +0.291    not read  +1.191
``A_ADDR`` hold, fast                  -0.293    +0.607    not read  +1.507
=====================================  ========  ========  ========  ========

Hold at the macro inputs, which mainline repairs with up to 0.9 ns of delay, needs little or no
repair at these offsets.

The offset comes from the tree's structure, as in mainline. Each 512-word macro hangs on an
``sg13g2_buf_16`` of its own, fed not from its read gate's net but from a net higher on that gate's
path to the root. The layout's hook (``flow/cir512/clock_finish.tcl``) walks up the tree from the
read gate, times the macro against its read registers at each level at the slow corner, and
takes the lowest level that puts the macro at or below -1.35 ns, the window's middle, or else the
level that leads the most. A branch longer than 500 um gets more ``sg13g2_buf_16`` repeaters, so
that the macro's clock pin keeps within sign-off's slew limit. Where the macro still lies above
the middle, the read registers' branch alone is made later: delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``) go in front of the read gate's clock pin, the shortest
that reaches the middle, while the latest read register stays within -1.8 ns. This is the
fallback that the review asked for (finding C15). It costs setup on the paths from those 96 read
registers into ``u_mem`` and the units behind it, and no cycle.

The trial showed why both steps are needed (run record *Trial of the cost-down chip's layout*).
The tree's levels reach -1.09 ns (``u_cir01``, on ``clk``), -1.04 ns (``u_cir23``, on ``clk``)
and -0.87 ns (``u_cir45``, on the root buffer's output, 971 um from the macro), against the
-1.35 ns aimed at. With one delay cell in front of each read gate the global routes put the three
macros at -1.36 to -1.68 ns at the slow corner and -0.60 to -0.74 ns at the fast one, and every
512-word read at +0.62 ns or more at 150 MHz. The read registers then lie 0.68 ns apart from
the rest of the tree at the slow corner, so the clock budgets of section *Clock budgets* are
taken over the registers other than the 96 read registers of the 512-word SRAMs, whose clock the
read window holds instead. Over the other registers the trial's skew was 0.130 ns, against 0.267
ns at 150 MHz.

Outline
~~~~~~~

The outline is mainline's shape derived anew: an L with its north-east quarter notched, a box of
1.4 to 1, 54% starting utilization over the L counting cells and macros, half the width snapped to
sites and half the height to rows, and the core 21 sites and 3 rows inside the die. Unlike
mainline's frozen die, the derivative's die is the derived size of its own synthesized netlist
after the scan swap. Mainline's cells at the floorplan less three 256-word wrappers give about
610,000 um2, so

.. math::

   A_L = \frac{0.610 + 0.381}{0.54} = 1.835\ \mathrm{mm^2},
   \qquad A_{box} = \frac{A_L}{0.75} = 2.447\ \mathrm{mm^2}

which gives about 1,851 x 1,323 um, inside the derivative's limit of 2,500,000 um2 for the die.
The utilization is counted over the die's L, as mainline's floorplan check counts it, so over the
core's L the start is about 56%. At 54% the die limit leaves room for 631,640 um2 of cells,
about 21,600 um2 more than the estimate. The trial measured the synthesized netlist after the
scan swap at 600,895 um2 of cells, and the floorplan fixes the die at that netlist's derived size,
1,842.24 x 1,315.44 um (1.400 to 1, 2,423,356 um2), with the notch from (921.12, 657.72) um and
the core from (10.08, 11.34) to (1,832.16, 1,304.10) um. The start is 54.2% over the L (run
record *Trial of the cost-down chip's layout*).

Macros and pins
~~~~~~~~~~~~~~~

The bank stays in the west wing beside the notch's inner corner, where the beats enter, and the
finder, drift corrector and search take the south part. Two CIR SRAMs therefore sit on the west
wing's north edge, their pins facing the bank, and the third under the notch, where the
post-processing reads it:

============  ====  =====  ====================================================================
Macro         Turn  Pins   Place
============  ====  =====  ====================================================================
``u_cir01``   R0    south  North-west corner of the core
``u_cir23``   R0    south  Beside ``u_cir01`` to the east, one halo apart
``u_cir45``   R0    south  Under the notch's keep-out, at the core's east edge
``u_steer0``  MX    north  South-west corner of the core
``u_steer1``  MX    north  South-east corner of the core
============  ====  =====  ====================================================================

The two north macros stand 20.16 um apart, sharing one halo as ``u_cir0`` and ``u_cir1`` do in
mainline, and take 853.44 um of the 905.28 um between the core's west edge and the notch's
keep-out, so ``u_cir23``'s east halo ends about 32 um short of it. As in mainline, a halo at the
core's edge reaches into the margin. No macro stands rotated, so the west edge carries only pins.
Channels, halos and soft blockages are mainline's. The pins keep mainline's groups, edges and
order:

======================================================  ====  =============================================
Ports                                                   Pins  Edge
======================================================  ====  =============================================
Beats, signs, markers                                   78    Inner edges of the notch, 10 to 240 um from
                                                              its corner, 39 on each
AHB (``ahb_*``), angle record (``aoa_*``)               164   South, between the steering SRAMs, 30 um
                                                              inside each (about 578 um)
``clk``, ``rst_n``, ``hclk``, ``hresetn``, scan ports   24    West, 130 um centred on the notch's height
                                                              (about 597 to 727 um), between the macros'
                                                              halos
======================================================  ====  =============================================

Pins on horizontal edges are on Metal2 and on vertical edges on Metal3, 1 um long, snapped to the
project's track grid. The grid is mainline's over the new outline, with Metal5 stripes over the
five upright SRAMs. A 512-word macro draws more power in its area than a 256-word one, so
sign-off's IR drop check is run on the derivative's own grid rather than taken from mainline's.
The clock tree, scan chains and spare cells are built by mainline's hooks, with the SRAM clocks
above. The placed-design check holds the derivative to this section and must fail on a planted
fault of its own.

Targets of the cost-down chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LAYOUT=cir512 targets`` holds the chip to the targets of section *Targets that sign-off
does not measure*, with these of its own:

===============================  ===============================================================
Target                           Cost-down chip
===============================  ===============================================================
SRAM read window                 The three 512-word SRAMs: slow corner -1.8 to -0.9 ns, fast
                                 corner -1.8 to 0.0 ns. The steering SRAMs: -1.0 to 0.0 ns
``clk`` skew                     4% of the period, over the registers other than the 96 read
                                 data registers of the 512-word SRAMs, of which there must be
                                 exactly 32 per wrapper
Mean latency, port registers     Mainline's budgets, from the mean over every register, as
                                 sign-off's clock arrival counts it
Routed utilization over the L    At most 63.4%
Die area                         At most 2,500,000 um2
===============================  ===============================================================

The routed bound is derived as mainline's 61.7%. The five macros with their channels and halos
take 571,895 um2 of the L's 1,817,517 um2, and 62% of the rest for cells, with the SRAMs' 380,859
um2, is 63.4% of the L. ``make sram-window-check`` also holds the chip's windows to this table and
fails them on a late, an early, an unread and a missing 512-word SRAM (run record *Targets of the
cost-down chip*).

Power grid and IR drop
----------------------

TopMetal2 belongs to the chip, whose straps cross ours and feed the block at an assumed 150 um
pitch. Our supply pins are the TopMetal1 straps, and ``VDDARRAY!`` of each SRAM is tied to
``VDD``. The grid as built has these parts:

* Metal1 rails, 0.44 um, on every row.
* TopMetal1 vertical straps, 2.2 um wide, a VDD and VSS pair every 37.8 um, tied to the rails by
  via stacks. The pitch is well below the 118.78 um width of a rotated SRAM, so each net crosses
  every band of its horizontal Metal4 stripes, and the straps connect to them directly.
* Over each upright SRAM, Metal5 stripes 2.2 um wide every 25.2 um cross its vertical Metal4
  stripes and are tied up to the TopMetal1 straps.

This departs from the plan, which had Metal5 horizontal straps over the rows, a pair every
151.2 um, to mesh TopMetal1 straps a pair every 75.6 um. The grid builder left the rails beside
each such Metal5 strap unconnected, so the row straps were dropped and the TopMetal1 pitch halved.
The rails now reach TopMetal1 only through via stacks. The floorplan's grid check found every
shape of both nets connected, and the drop measured at sign-off (below) is far under the limit, so
the grid as built is kept.

Static IR drop must stay within 3% per rail at the signed-off workload. The chip's grid and ours
add, so the 3% is our share. At the slow corner it is 32.4 mV, which we split as follows.

=================================================  =======  ==================
Part                                               Share    Measured
=================================================  =======  ==================
TopMetal2 feed vias and TopMetal1 straps           8 mV     not separated
Via stacks from the rails and the SRAM macro grid  10 mV    not separated
Metal1 rails                                       10 mV    not separated
Margin                                             4.4 mV
Total                                              32.4 mV  0.69 mV (0.058%)
=================================================  =======  ==================

For the rails we expect little: with the power budget scaled to 1.08 V (about 22 mA for the
block) and the bank's density of about 28 mA/mm2, a rail segment between two straps 37.8 um apart,
fed at both ends, drops :math:`i r L^2 / 8` = 0.012 mV with :math:`i` = 0.21 uA/um and :math:`r` =
0.31 ohm/um. Each VDD rail serves the two rows beside it, so it carries the current of a band
7.56 um high. The via stacks, which now carry all the rail current, are the part to watch.

The first whole sign-off run (layout of commit 6ac93f3, the same grid) feeds the grid at 644 points,
where the chip's straps, assumed 150 um apart for each rail, cross our TopMetal1 straps. It found a
worst static drop of 0.058% (0.69 mV). The run reports the total only, so the parts are not
separated, but none of them can exceed the total.

Clock tree
----------

* ``clk`` enters on the west edge between ``u_cir3`` and ``u_cir2``. The tree grows from a root
  buffer of its own at the mean place of the tap bank's registers, so that the trunk runs from the
  pin to the bank (run record *Clock tree, run 1*).
* The four quarter gates sit with their quarters in the west wing, 270 to 315 sinks each, next to
  the read-port gate (227 sinks). The history gate (95 sinks) sits at the notch's inner corner.
* The post-processing gate has 1,309 sinks in the south part. About 2,200 flops are on the ungated
  tree: the pre-sums and sample copies, the unload, control, the registers, the bridge and the
  SRAM pin registers.
* The SRAM clock pins are kept off the tree while it is built, so that they get no short branch
  of their own. Each is then hung on the nearest leaf of the free clock with room, a leaf of its
  own wrapper's registers where one has room. A candidate leaf is traced back to the root and
  refused if a clock gate lies on the way (commit ab204b1). Before that check, a layout of the
  frozen RTL hung four SRAMs on gated leaves, which would clock them only with beats, and the
  sign-off equivalence check caught it.
* In the layout of the frozen RTL six SRAMs found no leaf of their own wrapper with room. The
  flow's final report puts the SRAM clock pins 0.03 to 0.14 ns after the register mean at the slow
  corner.
* In release 1.2, 28 more gates take most registers off the free tree, which keeps 990 flops on
  ``clk``. A wrapper keeps only its enable, read and write pin registers there, so a candidate leaf
  may also feed clock gates, SRAM clock pins and the SRAM clock buffers. Every leaf is full, so
  each SRAM gets a ``sg13g2_buf_16`` beside its pin registers, which takes it and one wrapper
  register off the leaf. A copy of the leaf's own small buffer was too slow for the wire to the
  SRAM's clock pin (run record *New base of release 1.2*). Sign-off's parasitics put the SRAMs
  0.140 to 0.189 ns after the register mean at the slow corner.
* From the 150 MHz grade's base on, each SRAM's ``sg13g2_buf_16`` is fed from the free-clock net
  that clocks its own wrapper's read gate (``u_read_gate``) and stands between that gate and the
  macro's clock pin. Where that net would exceed 8 loads, the read gate moves onto the new buffer
  too. The macro is then clocked ahead of its read data registers by the gate and the tree levels
  below it, less the buffer, as section *SRAM clocks of the grade* plans.
* ``hclk`` enters on the west edge and runs to the AHB slave at the south pins, 79 sinks.
* Clusters hold at most 8 sinks, because the fanout limit of 8 binds the tree too.
* Registers at the ports must see the clock near its mean arrival, which the port budgets assume.

Clock budgets
~~~~~~~~~~~~~

The tree is held to four budgets, derived from the port budgets, the uncertainty and the 5% OCV
of the requirements. They hold at both corners.

* Port registers. The port budgets count from the mean clock arrival at the registers, so a port
  register clocked off the mean gains or loses that offset inside the block. The record outputs
  leave the block 3.49 ns of the period (7.518 - 3.8 - 0.225 ns) and the signs 3.89 ns. Sign-off
  allows port registers 2% of the period or 300 ps, and in a block with macros 3% or 500 ps, which
  is 0.5 ns on ``clk``. We keep the 2% and drop the floor, so every port register must be within
  0.150 ns of the mean on ``clk`` and 0.400 ns on ``hclk``.
* Skew. Every register is held to the same 2% either side of the mean, so the skew from the
  earliest to the latest register is at most 4% of the period: 0.301 ns on ``clk`` and 0.800 ns on
  ``hclk``.
* Latency. The chip's tree shares no buffer with ours, so a path between a chip register and one of
  our ports carries the 5% derate on our whole insertion delay, early on one side and late on the
  other. That costs 10% of the mean latency, which must fit into the setup uncertainty of 0.225 ns
  on ``clk`` and 0.6 ns on ``hclk``. The mean latency is therefore at most 2.25 ns on ``clk`` and
  6.0 ns on ``hclk``.
* SRAM clock pins. An SRAM clocked after its pin registers needs that much more hold delay at its
  inputs, whose Liberty hold times reach 0.36 ns at the fast corner, and the worst hold slack of
  the layout is at an SRAM input. We allow each SRAM clock pin at most 3% of the period after the
  register mean, 0.226 ns. That is the percentage of sign-off's bar for macros, which it applies
  only to macros on port paths, so it does not judge our SRAMs. Up to release 1.3 the same 3%
  also bounded the pins before the mean. From the 150 MHz grade's base on, the early side is
  bounded by the read window of section *SRAM clocks of the grade* instead.

``make targets`` measures these figures in functional mode on the routed layout, with the
parasitics, Liberty files and constraints of the sign-off run, and takes each clock pin's arrival
midway between its early and late arrival. The port registers are those that a functional port
reaches through logic, or that reach one, found by walking the netlist past everything but the
SRAMs and clock gates. Sign-off's own clock check finds a wider set (160 port registers on
``clk``) and measured 0.046 ns off the mean at the slow corner in the run of commit d590027. Its
figure ``port_skew_ns`` (0.069 ns in the run of commit e5adc5e) comes from shift mode, in which
nearly every register is on a port path. In the whole sign-off run of commit e5adc5e, the released layout, the figures were:

=============================================  ========  ===========  ===========
Figure                                         Budget    Slow corner  Fast corner
=============================================  ========  ===========  ===========
``clk`` mean latency at the registers          2.25 ns   1.520 ns     0.648 ns
``clk`` skew at the registers                  0.301 ns  0.244 ns     0.102 ns
``clk`` port registers off the mean (148)      0.150 ns  0.023 ns     0.015 ns
SRAM clock pins after the register mean        0.226 ns  0.058 to     0.038 to
                                                         0.175 ns     0.068 ns
``hclk`` mean latency at the registers         6.0 ns    0.784 ns     0.333 ns
``hclk`` skew at the registers                 0.800 ns  0.010 ns     0.005 ns
``hclk`` port registers off the mean (77)      0.400 ns  0.007 ns     0.003 ns
=============================================  ========  ===========  ===========

The SRAMs hang on a buffer beside their pin registers and are clocked after the register mean,
which hold repair covers. Sign-off's own figures for the released layout are in section
*Release run*. The first whole sign-off run measured these on the tree of an earlier layout (commit
6ac93f3):

==================================================  ========
Figure                                              Value
==================================================  ========
``clk`` mean latency at the registers, slow corner  1.421 ns
``clk`` skew at the registers, slow corner          0.114 ns
Port skew                                           0.048 ns
Clock slew at the register pins, typical corner     78.5 ps
==================================================  ========

Scan
----

* Flops are swapped to scan flops before the floorplan sizes the die, so that the outline counts
  them, and stitched by location after a first global placement. ``scan_out`` is tied to 0 in the
  RTL until then.
* Chains 0 to 7 run on ``clk`` and share its flops in equal parts: 4,959 flops, 619 or 620 a chain,
  in the layout of the frozen RTL, and 4,997 flops, 624 or 625 a chain, in release 1.2. Chain 8
  runs on ``hclk`` (79 flops). The 24 spare flops of release 1.2 join no chain.
* No chain crosses a clock domain or ends on a synchronizer's first stage.
* ``scan_en`` enables shift and the clock gates' test enable, and gets a buffer tree.
* ``scan_mode`` bypasses the reset synchronizers, so the tester drives the resets directly and
  holds them high during shift.
* At 25 MHz a chain of 620 flops shifts in 24.8 us.

Power and utilization
---------------------

We follow *Power estimation of pipeline FFT processors* (Talebiyan and Hosseini-Khayat),
section 4. Each unit's adders, multipliers and registers are counted, and the unit is weighted by
its utilization ``r``, the share of cycles in which it works. An ``m``-bit adder counts ``m``
full-adder bits, an ``m1`` by ``m2`` multiplier ``m1 m2`` (section 4.2), and a complex multiplier
three real multipliers and five adders (section 4.3). A gated unit costs its active power times
``r`` plus leakage (section 4.4, Eq. 8). An ungated register also pays its clock in every cycle.

The register counts are the flops of the synthesized netlist at ``W = 24``, split by the clock
that each flop gets. The full-adder counts of the post-processing units are the plan's, since they
do not depend on ``W``. The frame is 36,000 cycles, in which the accumulators work 91% of the
cycles, the unload and the bank's read port about 1.1%, the finder 0.45%, the drift corrector
0.7% and the search 2.2%. The post-processing gate is open about 15% of the frame. The unit
energies are estimates from the typical Liberty (1.2 V, 25 C). A register bit costs 0.030 pJ a
clocked cycle for its clock (pin, wire and share of the tree) and 0.010 pJ an active cycle for
data. A full-adder bit costs 0.025 pJ an active cycle, standing for two XOR gates and a majority
gate, because the library has no full-adder cell.

==========================  =====  =======  =====================  =====  ====  ==========
Unit                        Regs   FA bits  Clock                  r      mW    Ungated mW
==========================  =====  =======  =====================  =====  ====  ==========
Tap accumulators            1,125  1,100    quarter gates, 91%     91%    8.77  9.18
Pre-sums, sample copies     765    500      free                   94%    5.57  5.57
Bank read port              227             read gate, 1.1%        1.1%   0.01  0.91
Sign history                95              history gate, 94%      94%    0.48  0.50
Input stage                 78              free                   94%    0.41  0.41
Unload                      96     88       free                   1.2%   0.39  0.39
First-path finder           406    958      post gate, 15%         0.45%  0.26  1.64
Drift corrector             452    425      post gate, 15%         0.7%   0.28  1.82
Steering search             451    1,918    post gate, 15%         2.2%   0.42  1.95
SRAM pin registers          670             free                   2%     2.69  2.69
Control, registers, bridge  594    48       free                   5%     2.42  2.42
AHB side, 50 MHz            79              free                          0.12  0.12
SRAM accesses                                                             0.11  0.11
Total                       5,038                                         21.9  27.7
==========================  =====  =======  =====================  =====  ====  ==========

The bank selects signs and has no multiplier. Each tap has two 10-bit pre-sum adders and two
22-bit accumulators. The finder counts two 16 by 16 squarers and the threshold product, the drift
corrector one 17 by 17 phase product and the CORDIC adders, and the search two complex 8 by 18
multipliers and its squarers. The SRAMs take 30 nJ a frame from their Liberty energies (33.4 pJ a
CIR write, 26.0 pJ a CIR read, 37.8 pJ a steering read), for 192 writes, 152 CIR reads and 512
steering reads.

The seven gates save about 5.8 mW, most of it the post-processing gate (4.5 mW). Because that gate
is open from the finder's start to the record, its units are clocked for about 15% of the frame
while they work for under 3%, which costs about 0.7 mW. The quarter gates save 0.4 mW and serve
the hold of the window for the unload. The largest ungated groups are the pre-sums and sample
copies, which work on every beat, and the SRAM pin registers, which load in about 2% of the
cycles. Gating the pin registers by their wrapper's request would save about 2.5 mW and is the
first change to consider if the measured power is over budget.

The count leaves out multiplexers, comparators, control and the upper clock tree, so we add 25%,
which gives 27.4 mW. The budget is 30 mW at the typical corner on the workload, about 24 mW at
1.08 V, with leakage under 0.1 mW at 25 C. All these figures are estimates. The first whole
sign-off run measured 29.6 mW at the typical corner on the workload, with the final netlist of an
earlier layout (commit 6ac93f3), its parasitics and the workload's activity. That is 2.2 mW above
the estimate and 0.4 mW within the budget, so the margin is small. The release run measured
29.1 mW on the frozen RTL's layout (commit 7a3e28a).

Power recovery of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 measured 29.7 mW on the workload at the typical corner (run record *Release 1.1*),
99% of the budget. Sign-off's power table of that run, summed by unit and by group with
``scripts/power_groups.py``, shows where it goes:

================================  =====  ==========  =====  =============  =====
Group                             Flops  Sequential  Clock  Combinational  Macro
================================  =====  ==========  =====  =============  =====
Tap bank                          2,117  9.78        0.02   2.40
SRAM wrappers (pin registers)     670    3.26                              0.61
Frame control                     266    1.40               0.01
Registers                         174    0.94
Bridge, ``clk`` half              77     0.39               0.01
Record, unload, input stage       241    1.56
Finder, drift corrector, search   1,312  0.64        0.00   0.06
Clock tree and gates                                 7.30
Repair and port buffers                                     0.65
Other units                       205    0.67        0.00   0.03
Total                             5,062  18.64       7.33   3.15           0.61
================================  =====  ==========  =====  =============  =====

The sequential group and the clock tree are 87% of the total. A free-running flop costs 4.6 to
5.4 uW, and about 2 uW more for its share of the tree (7.30 mW over about 3,600 sinks clocked in
most cycles), against under 0.5 uW behind a gate that is mostly closed (the search's 451 flops
measured 0.23 mW). The count above prices a register at 0.030 pJ a clocked
cycle, so each change below is counted as the registers that stop being clocked, at that price,
less 4 uW for each new gate cell, which is clocked in every cycle.

==========================  =====  ========================  =========  ========  =====
Change                      Regs   Clocked after             Before mW  After mW  Saved
==========================  =====  ========================  =========  ========  =====
SRAM pin registers          646    Own accesses, 0.2-0.7%    2.69       0.19      2.50
Configuration registers     440    A few cycles a frame      2.49       0.74      1.75
Post-processing gate split  1,309  0.5%, 0.8% and 2.3%       0.78       0.08      0.70
Record register             64     0.01%                     0.26       0.01      0.25
Unload registers            90     1.3%                      0.36       0.01      0.35
Total                                                                             5.55
==========================  =====  ========================  =========  ========  =====

* SRAM pin registers: the address, data and mask registers at the macro pins (358) are clocked by
  the wrapper's request, and the read data registers (288) only when a read returns. The enable,
  read and write pin registers (24) stay on the free clock, so that the reset still clears the
  enable. Before and after are for all 670.
* Configuration registers: the register fields, the last record and the record counters (168),
  the frame and finder snapshots and the shift table (171), and the bridge's holding and
  read-back registers (70) are clocked only in the cycle that writes or loads them. The schedule,
  reference and mid-slot copies and their valid flag (31) load in every cycle in 1.1 from
  registers with other reset values, so their gate opens in the cycle after a register write and
  once after reset (review case P1). Counters and state stay free. Before and after are for the
  618 of the control, register and bridge group in 1.1, which holds the floor's 24.
* Post-processing: one gate each for the finder, the drift corrector with its CORDIC, and the
  search, each open for its own unit's work and for the edge after it that clears its one-cycle
  flags (review case P2). Before and after are the clock part of the three units, which the
  single gate keeps open for 15% of the frame.
* Record and unload: the record register is loaded once a frame, and the unload's registers work
  in 1.2% of the cycles.

Each change's clock part includes the tree below the registers (the price covers pin, wire and
share of the tree), so the tree below a new gate is counted with its registers. Sizing down cells
on paths with slack is not counted, since the count has no term for it. The combinational group is
3.15 mW and the repair buffers 0.65 mW, so sizing could save a fraction of a milliwatt at most,
and the first run leaves it out. With the floor's registers the count's gated total is 22.0 mW
for 1.1, and with all five changes it falls to 16.5 mW, or 20.6 mW with the 25% for the logic it
leaves out. The count with that 25% was 2.2 mW (8%) under the measurement of 1.1, so we expect
about 22.3 mW. The price of 0.030 pJ is below the measured 5 to 7 uW of a free flop with its
tree, so the savings are more likely under- than over-counted.

The target is ``power_mw`` of at most 27.0 mW on the workload at sign-off's typical corner, 10%
under the 30 mW budget. The margin is kept for later metal-only changes with the spare cells (1.1's
change added 0.2 mW), for the workload's share of beats and frames, and for the error of the
count. It stands as a goal in the sign-off configuration.

Verification
------------

Model and cases
~~~~~~~~~~~~~~~

A bit-exact model of this specification comes before the RTL. Its generator writes each case into
``tests/cases/NAME/`` and is committed beside them. ``make cases`` runs it again. The files are
``$readmemh`` text, one hex value a line, without comments.

================  ===================================================================================
File              Content
================  ===================================================================================
``regs.hex``      Pairs of lines (address, data), written over AHB before the stimulus. Sentinel
                  address ``FFFFFFFF``.
``steer.hex``     256 lines of 24 digits, ``{u_steer1 word, u_steer0 word}`` for ``g`` = 0 to 255,
                  loaded over AHB before the stimulus with six writes a point. No sentinel.
``stim.hex``      One beat a line, 96 bits: [95:80] idle ``clk`` cycles before the beat, [79]
                  ``seg_start``, [78] ``seg_end``, [77:75] ``seg_antenna``, [74:69] ``seg_offset``,
                  [68:67] ``sts_sign``, [66:64] 0, [63:0] ``rx_data``. A line with only the idle
                  field and bit 66 set is idle time without a beat. Sentinel all F.
``records.hex``   Expected records in order, 16 digits each. Sentinel all F.
``cir.hex``       Expected final CIR words for every word written, 48 bits: [47:44] antenna, [43:32]
                  address, [31:0] data. Sentinel all F.
``final.hex``     Expected SHIFT0, SHIFT1, STATUS bits 6:0 and COUNTS, four lines.
``rejected.hex``  One line for each frame started, 16 digits: bit ``t`` is set where the compare of
                  tap ``t`` in the frame's search sets ``floor_rejected``, and the line is 0 where
                  the search does not set it. Sentinel all F.
================  ===================================================================================

The model takes the unload's overrun bound exactly: a ``seg_start`` 1 to ``2W + 5`` cycles after
the previous ``seg_end`` is an overrun, and one ``2W + 6`` cycles or more after it is taken. It
refuses a stimulus whose outcome would depend on pipeline depth or on post-processing time: a
``seg_start`` within 8 cycles of ``FRAME_GAP`` after a marker beat, a ninth segment or a next
frame's slot ``L`` before the previous record is out, saturation in a frame that fails, and a
frame that stops between its finder start and its record while its search would set
``floor_rejected``, since how far that search got depends on pipeline timing. The cases therefore
hold no such event, and directed runs check what they can of these rules.

Bench runs
~~~~~~~~~~

The self-checking top-level testbench is written from the specification by an author other than
the RTL's. Each case run loads the steering table and registers over AHB, plays the stimulus while
reading registers and windows over AHB, and compares records, CIR words and final registers with
the model's case. The SRAMs keep their words through a reset, so after the first case of a run
the bench writes only the steering points in which the next case's table differs. In every run a monitor checks each AHB transfer against the protocol and each
record for being held until accepted and accepted once. The sign-off bench runs these:

======================  ==============================================================================
Run                     What it drives and checks
======================  ==============================================================================
workload                Two frames at line rate: 4,096-beat segments, 15 of 16 cycles valid, 151 to
                        158 cycles between segments, ``m = 4``. Reports ``FIGURE
                        angle_latency_cycles`` and ``FIGURE unload_cycles`` and gives the activity for
                        power.
frames                  Two frames with the reset configuration, parity alternation, a tie in power on
                        the steering grid that the lower index must win.
offsets                 ``seg_offset`` 0, 1, 2, 62, 63 and random values over three frames, CIR words
                        bit-exact.
saturate, gap_taken,    A segment of 8,800 full-scale beats (window tap 12 at 2,097,151) and one that
gap_overrun             ends at 2,097,135, both at shift 7, and the record's saturated bit set and
                        then clear. Then frames in which every segment starts exactly ``2W + 6``
                        cycles (54) after the previous ``seg_end``, with segments of 64 to 128 beats,
                        of one beat and of one to four beats, all taken. Then gaps of ``2W + 5``
                        cycles (53) before slot 3 and before slot 7 after a one-beat slot 6, which
                        overrun and fail their frames between frames that give records.
cordic, cordic_m6       Reference drift near plus and minus pi and phasors near the axes in every
                        quadrant, first with ``m = 1``, then with ``m = 6`` so that ``L = 5``.
markers, antenna        A ninth segment, an antenna mismatch, a ``seg_start`` inside a segment, a
                        ``seg_end`` without a segment, an overrun, a missing slot, an abandoned frame,
                        then good frames. Then antenna mismatches alone in slots 0, 3, 1 and 7 between
                        good frames, the one in slot 7 after the finder has started.
schedule, frame_gap,    An invalid SCHEDULE and a REFERENCE write with midway slot 7, which is
snapshot                ignored. A 1,000-cycle pause inside a segment and a 280-cycle gap between
                        segments with FRAME_GAP at 300, then frames after 3,000 cycles without beats
                        and after 330 cycles of beats without markers. Frames that start about 195
                        cycles after the previous slot 7, while its record is computed, with DETECT
                        and SEARCH changed in every frame, so that the records alternate between the
                        snapshot and snapshot_next cases.
noise, threshold0,      First path searched from tap ``N``, no path in every frame, the tie rule of
threshold1, threshold3  the fallback, a frame of zero samples. Then 16-beat segments with 1, 2 and 8
                        noise taps: tap ``N`` exactly on the threshold (not taken) and just over it,
                        the fallback to tap 23, and tap 23 as the only tap over the threshold.
ahb                     Zero-wait OKAY on IDLE and BUSY, wait states, two-cycle ERROR of each kind,
                        bursts, every register and window, single steering lanes in any order with
                        their neighbours checked, status events and W1C clears, a record held with
                        ``aoa_ready`` low and the next dropped, post-processing overruns and stops, a
                        frame start during an unload.
resets                  ``hresetn`` alone while a case plays, ``rst_n`` alone in mid-frame with SRAM
                        contents kept, the case again after ``rst_n``, ``rst_n`` at 18 delays into an
                        unload, each reset at 80 stepped delays into SCHEDULE and steering writes,
                        accesses in the first cycle after each reset.
ready, seed 1           Random ``aoa_ready`` on the cordic case: records held, a record dropped behind
                        a held one, a record replaced in the accepting cycle, COUNTS against the
                        records delivered.
ready, seed 2,          The same with another seed on the cordic_m6 case.
cordic_m6
======================  ==============================================================================

The floor cases join four of the runs. Those of ``DETECT.floor`` came with release 1.1 and
those of STATUS bit 6 with release 1.3.

==============================  ===================================================================
Run                             Floor cases and what they show
==============================  ===================================================================
frames                          floor_paths: the noise threshold alone takes a side lobe at tap 10,
                                and floors of 5 move the first path to taps 12 and 14; in a third
                                frame the noise threshold is above the floor. floor_exact: a tap
                                exactly at ``floor * 2^26`` is not taken and the next, one over it,
                                is; two taps on the floor give the fallback. floor_high: the same
                                with a floor whose top bit decides. floor_under: a floor one step
                                under the first crossing, and a frame that falls back on the noise
                                threshold alone, never set bit 6. floor_over: a tap exactly on the
                                floor sets it with the later first path, two taps on the floor with
                                the fallback, a first crossing one step over the floor leaves it
                                clear, and a later frame sets it again.
markers, antenna                floor_clear: set against clear in one cycle (below). floor_reset:
                                ``rst_n`` in the first frame's search before and after the set, the
                                first STATUS read that the core answers after each reset, and the
                                case again.
schedule, frame_gap, snapshot   floor_snapshot with floor_snapshot_next: DETECT switches between
                                floors of 1 and 5 in every frame, and each record follows the floor
                                of its own frame's first ``seg_start``.
noise, threshold0, threshold1,  floor_top: a floor of 255, above every tap, on the noise case's
threshold3                      stimulus, so every record is the no-path record of the noise case.
                                floor_stall: slot 7's unload moves the only setting compare, of
                                tap 22, 22 cycles later (below).
==============================  ===================================================================

The ahb run also reads DETECT bits 23:16 back (review case E3).

Register accesses are placed in ``clk`` cycles from what the bench sees at its pins. It keeps the
times of the recent ``clk`` and ``hclk`` edges and gives every register transfer its access cycle
by the handshake of the interface specification, section *AHB-Lite slave*. On each timed
transfer it checks that ``ahb_readyout`` rises at the ``hclk`` edge that the handshake gives, and on
each STATUS read that bit 10 equals ``aoa_valid`` in the access cycle. Edge times are read, not
computed from the period, because the simulator rounds each half period to its 1 ps step: at
6.667 ns the clock runs at 6.668 ns. Two kinds of transfer are left untimed and counted:

* the first handshake after a reset, since an access cancelled by ``hresetn`` may still be
  finishing in the ``clk`` half,
* a transfer whose request edge, acknowledge edge or closing edge meets an edge of the other clock
  in the same time step, where the synchronizer could go either way.

Bit 6 of every STATUS read is compared with the value that the register holds in the read's
access cycle (interface specification, section *STATUS*). The bench takes the taps of each frame
from ``rejected.hex`` and places their compares by the rule of section *Floor rejection*, counted
from the ``seg_end`` beat of slot ``L`` as it was driven. It keeps the ``seg_end`` beats of the
segments that follow and moves a compare by each cycle in which one of their unloads writes the
antenna that the finder asks for. Its expectation follows these events in order:

* a read sees a set from the cycle after its compare on,
* a clear takes effect at the end of its access cycle, unless a compare comes in that cycle, and a
  later compare of the same search sets the bit again,
* a core reset clears the bit and ends the search.

A transfer without an access cycle lies between the ``clk`` cycle after its address phase and the
cycle in which it completes. A read of that kind is compared where no compare falls in those
cycles and is counted as open otherwise, and a clear of that kind leaves the bit unknown until the
next compare. The bench's traffic writes 1 to bit 6 at random whenever the bit is set, in searches
too, so that reads also meet the compares that follow a clear.

floor_clear replays its one frame with the ``seg_end`` beat of slot 6 held back, so that one STATUS
transfer has its access a chosen number of cycles after that beat. The bench picks the first
``hclk`` edge whose access cycle, from the edges seen so far, is far enough ahead and clear of
meeting edges, and holds the beat until the cycle that gives the distance wanted. It therefore
needs no particular phase of ``hclk`` against ``clk``. Reads bracket the set between two accesses
one cycle apart: the later finds the bit set and the earlier, in the cycle of the set, finds it
clear. That cycle must be the one of the compare of tap 10 (130). Clears one cycle before the set,
in it and one cycle after it must leave the bit 1, 1 and 0. After each clear the record is held
with ``aoa_ready`` low and accepted in the access cycle of the read that gives the result, the
cycle before it or two after it, and bit 10 of that read must show which.

floor_stall replays its frame in the same way with reads a cycle after the compare of tap 22 as it
would come without slot 7's unload (cycle 203), in the cycle of the moved compare (224) and a cycle
after it, which must return 0, 0 and 1. It then plays the case after a reset.

The bench of commit 08b1cc2 passed all twelve runs at both clocks (``make bench`` at 7.518 ns,
build/signoff/bench, and ``make bench-150`` at 6.667 ns, build/signoff/bench_150):

===============================================  =====  ============  ============  ===================
Figure                                           Limit  7.518 ns      6.667 ns      Run
===============================================  =====  ============  ============  ===================
``angle_latency_cycles``                         1,200  906           906           workload
                                                                                    (``m = 4``)
Angle latency, worst over the runs               1,200  1,052         1,052         floor_stall
``unload_cycles``                                136    69            71            workload, AHB
                                                                                    read-back
Time in the twelve runs, longest run             40 s   29.6, 5.5 s   31.8, 5.4 s   all
Set in floor_clear, cycles after slot 6's end           130           130           markers
Compare of tap 22 in floor_stall, unmoved               224, 202      224, 202      noise
STATUS reads compared for bit 6                         5,057         4,568         all
Of these, reads in a search                             281           258           all
Reads of bit 6 left open                                0             0             all
Searches that set the bit, their compares               34, 64        34, 64        all
Compares moved by an unload                             4             4             noise
Clears of bit 6, in a search, in a compare's            39, 19, 1     38, 18, 1     all
cycle
Register transfers timed, untimed                       11,947, 383   10,651, 383   all
STATUS reads compared for ``aoa_valid``, at its         5,034, 4      4,545, 4      all
edges
===============================================  =====  ============  ============  ===================

The searches and compares count every replay of floor_clear, floor_reset and floor_stall. A
compare cut off by a core reset in floor_reset is counted but never reached. floor_stall's short
slot 7 leaves the finder and phase A late, which gives the worst angle latency. The time in the
runs follows the machine's load: the bench before these cases took 27.6 s in one run and 34.9 s
in another. No transfer met an edge of the other clock at either period. The 383 untimed
transfers are the first after each reset, 351 of them in the resets run, and none of them fell
where a compare could change its result.

A copy of the bench that also printed the cycles in which the finder drives its set, from inside
the design, was run outside sign-off at ``clk`` periods of 6.667, 7.0 and 7.518 ns, each with
``hclk`` phases of 0.9, 3.3 and 11.7 ns (``+period_ns`` and ``+hclk_phase_ns``), and at 8.0 ns with
a phase of 2.0 ns, where every other ``hclk`` edge meets a ``clk`` edge. All 120 runs passed, and
the printed cycles equalled the compares that the bench had placed, 58 in each setting. No read
was open but one at 8.0 ns, where the transfers whose edges meet are untimed (1,178 in the markers
run) and a compare fell between one read's address phase and its completion.

The bench as release 1.3 left it, run on its patched copy of the tree (commit 1d3c160) and on
mainline up to commit 3678130, left 274 reads of bit 6 unchecked inside searches, and its
floor_clear probe failed at 6.667 ns because it computed the ``clk`` edges from the nominal period
(run record *Bench at the 150 MHz clock*). The bench of commit 1f8d395 left 46 open, because it
knew only a bound on the first compare, and passed a design that sets the bit a cycle late.

Three planted faults test the floor logic in both sign-off configurations. In floor_rejected_ignored
the finder never reports a rejection, in floor_clear_wins a clear wins over a set in the same
cycle, and in floor_rejected_late the register takes the set a cycle after the compare. Sign-off's
faults check at commit 1852f9d (``--only faults``, build/signoff/faults_late_133 and
faults_late_150) caught the first in the frames run, the second in the markers run and the third
in the markers run and the run that holds floor_stall at both clocks, and at 6.667 ns also in the
frames run.
The bench of commit 1f8d395, run outside sign-off on a copy of the tree with floor_rejected_late
applied, passed all twelve runs at both clocks. The five faults of that check that need a built
layout ended in errors there, since that build folder held no layout.

Sign-off's coverage and mutation checks of commit 1852f9d (``make coverage`` and ``make mutants``,
build/signoff/coverage and build/signoff/mutants, with the gate checks as the second bench) pass at
the bars of 90%, 26 of 30 and 14 of 20, with the figures of release 1.3's run on its patched copy:

==============================================  =====================  =====================
Figure                                          1.3 ECO                Mainline
==============================================  =====================  =====================
Lines covered                                   100% (1,363 of 1,363)  100% (1,363 of 1,363)
Branches covered                                99.44% (537 of 540)    99.44% (537 of 540)
Mutants caught, all modules                     30 of 30               30 of 30
Mutants caught, control logic                   18 of 20               18 of 20
==============================================  =====================  =====================

By the bench alone mainline gives 99.9% of lines, 98.0% of branches and 96.7% and 85.0% of the
mutants. The three branches left are the drift corrector's ``else`` of ``mid_seen`` and the two
``scan_mode`` bypasses of the reset synchronizer. The two control survivors are the finder's
threshold-ready mutant and ``post_busy_seen`` stuck at 0 (section *Coverage and mutants*).
``make mutant-proofs`` proves the first equivalent on mainline's finder, ``floor_rejected`` output
included, and both of its proofs passed at dff98fb. The drawn mutant of the ``floor_rejected``
register, its held value inverted, was caught. The exact check of bit 6 in searches changed none
of these figures.

Bench time
~~~~~~~~~~

The design description gives the twelve runs 40 s together, and ``make signoff`` runs both
configurations' benches side by side, each on two threads. Until release 1.4 every case loaded
the whole steering table over AHB. Its 1,536 writes through the bridge took about 270 us of the
410 us that the frames case takes at 133 MHz, where the stimulus takes 60 us and the read-back of
384 CIR words 87 us. In 15 of the 28 case loads the table was already in the SRAMs, whole or but
for one point. A passing run never reaches its watchdog (3 ms and twice the stimulus time for each
case), which only bounds a run that hangs.

The SRAMs keep their words through a reset, so a case now writes only the steering points in
which its table differs from the one before it, and the runs are grouped so that each writes one
whole table, or two in the cordic and noise runs. Every check of the steering writes and reads
stays. With gap_taken and gap_overrun added, the simulated time of the twelve runs fell from
15.1 to 11.3 ms at 133 MHz and from 13.8 to 10.3 ms at 150 MHz.

We ran ``make bench`` and ``make bench-150``, as sign-off runs them, side by side with
``SIGNOFF_CORES=2``, twice on the bench of release 1.4 (commit b793f7f) and twice on that of
commit 054f182, in turn, with the folders' tree checked out (build/signoff/base1_133 to
new2_150). The machine ran other jobs, at a load average of 10 to 15 on its 15 cores. The sums of
the simulator's own wall times:

=================================  ===============  ===============  =========================
Bench                              133 MHz          150 MHz          Longest run
=================================  ===============  ===============  =========================
Release 1.4, first and second      38.5 s, 39.0 s   37.7 s, 38.7 s   6.6 s (frames)
Commit 054f182, first and second   24.0 s, 27.5 s   26.3 s, 26.8 s   4.0 s (noise)
=================================  ===============  ===============  =========================

Sign-off's coverage and mutation checks of commit 054f182 (``make coverage`` and ``make
mutants``, build/signoff/coverage and build/signoff/mutants) give lines 99.9% and branches 98.2%
by the bench alone, and 100% (1,391 of 1,391) and 99.45% (539 of 542) with the gate checks as
the second bench. The bench alone catches 29 of 30 mutants and 17 of 20 in control logic, both
benches 30 of 30 and 18 of 20, and two more are proved equivalent. The survivors are the finder's
threshold-ready mutant and ``post_busy_seen`` stuck at 0, as before. ``make gate-checks`` passed
on all twelve runs.

gap_taken gives the longest angle latency of the bench, 1,148 cycles after slot 7 at both clocks
against the limit of 1,200, in its frames of short segments. There slot 7 ends 55 cycles after
slot 6, whose end starts the finder, and slot 7's unload refuses some of the finder's reads. The
longest before was 1,130 cycles, in the ahb run.

Sign-off
~~~~~~~~

Sign-off runs the testbench on the RTL and on the synthesized and final netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in ``func`` and ``shift`` at both
corners with extracted parasitics and 5% OCV, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the grid and static IR drop, DRC and LVS. Our own scripts add the
check of the placed design against the floorplan and scan targets, and the worst slack of the tap
accumulate paths, reported separately at both corners by the layout flow's final report. A scan
shift simulation (``make scan-check``) traces the nine chains in the placed and final netlists,
checks their lengths against the placement log, and shifts a random pattern through every chain
in shift mode. A four-state simulation of the RTL (``make xcheck``) applies and releases each
reset with the clocks running, and checks that ``aoa_valid``, ``ahb_readyout`` and ``ahb_resp``
are never unknown and hold their idle values. ``aoa_record`` and ``ahb_rdata`` are left free after
reset by the interface, so only the control outputs are checked. The two bench figures are held
to 136 and 1,200 cycles.

Equivalence
^^^^^^^^^^^

Each layout has three netlists: the synthesized one, the placed one with its scan flops, spare
cells and repair buffers, and the final one after the clock tree and routing, which the release
hands over. The equivalence checker proves each of them equal to the RTL as a whole block: ``make
equiv``, ``make placed-equiv`` (in CI) and ``make final-equiv`` (outside CI, since it needs the
routed layout). It holds ``scan_en`` at 0 and leaves the scan outputs out, compares the SRAMs at
their pins, and lets an x of the RTL take any value. It does not pair registers. It proves that
the netlist, from any power-up state, gives the outputs and the SRAM and clock gate inputs that the
RTL gives from some state, under every input sequence. The 1,564 compare points are the 99
outputs, the 1,360 SRAM input pins and the three input pins of each of the 35 clock gates, and
the registers are state inside the proof. Glitches and crossings are left to sign-off.

Sign-off compares the final netlist register by register from matching start states. Its
``equiv`` check compares it with the synthesized netlist and fails on any point it does not
decide. Its ``rtl`` check compares it with the RTL, and a point that its solver gives up on (after
3,000 conflicts) rests on 64 random runs of 20,000 cycles. Such points are next states of registers
behind wide arithmetic, and most of them are in the search and the finder, not in the CORDIC:

==============================================  =============  =============  =============
Undecided points of sign-off's RTL check        1.2            1.3            1.4
==============================================  =============  =============  =============
CORDIC (``x_reg``, ``y_reg``, turn copies)      4              3              34
First-path finder (squares, ``word_power``)     60             59             61
Steering search (products, ``square_*``)        123            123            123
All, of the compare points                      187 of 16,675  185 of 16,678  218 of 16,831
==============================================  =============  =============  =============

The counts come from the points lists of the release runs. The check's note names only the first
three points in name order, which are the CORDIC's.

For release 1.4 (the layout of commit 3d893b9, final DEF SHA-256 ``7b6c70763cbdacb6``) the
netlists are proved as follows (run record *Equivalence of release 1.4's netlists*):

===========  ===================  ===========  ==================================  =====  ==================
Netlist      Check                Against      Points                              Exit   Run
===========  ===================  ===========  ==================================  =====  ==================
Synthesized  Equivalence checker  RTL          1,564 of 1,564 proved, none open    0      ``make equiv``,
                                                                                          b793f7f
Placed       Equivalence checker  RTL          1,564 of 1,564 proved, none open    0      ``make
                                                                                          placed-equiv``,
                                                                                          b793f7f
Final        Equivalence checker  RTL          1,564 of 1,564 proved, none open    0      ``make
                                                                                          final-equiv``,
                                                                                          175ef94
Final        Sign-off ``equiv``   Synthesized  All proved: 99 outputs, 5,128       PASS   sign-off
                                               registers, 1,360 macro inputs              ``--only
                                                                                          rtl,equiv``,
                                                                                          175ef94
Final        Sign-off ``rtl``     RTL          16,613 of 16,831 proved, 218 on     PASS,  the same run
                                               random cycles (no difference)       note
===========  ===================  ===========  ==================================  =====  ==================

The final netlist, which is the released one, is therefore proved equal to the RTL by the
equivalence checker, and to the synthesized netlist register by register by sign-off. The
checker's proof reaches the registers behind the 218 points. ``make equiv-faults`` swaps one cell
of the placed netlist in the cone of the CORDIC's ``x_reg[10]`` and ``turn_z``, the search's
``real_a[10]`` and the finder's ``square_i_cross[5]`` in turn, and none of the four copies passes
the proof. Sign-off's own RTL check stays a partial proof, because its solver's limit is not a
setting of the project.

Targets that sign-off does not measure
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the sign-off run, ``make targets`` holds the design to the targets that sign-off does not
measure. It reads the synthesized netlist, the floorplan and final DEF and the sign-off report,
and times the routed layout again in one session for each mode and corner. Each session reads the
DEF that sign-off extracted, sign-off's SPEF of that corner, the Liberty files that sign-off's
timing session of that mode and corner read, and the mode's constraints with their 5% derates.
The step prints every figure with its bound and the file that it comes from, and fails when a
target is missed or when a file, a report section or a line cannot be read.

===============================================  ========================================  =================
Target                                           Bound                                     Read from
===============================================  ========================================  =================
Logic cells, buffers and tie cells left out      32,000 +/- 10%, equal to sign-off's       Netlist, report
                                                 ``logic_cells``
Cells of the netlist without the SRAMs           Equal to sign-off's ``synth_cells``       Netlist, report
``WINDOW_TAPS`` in the RTL, synthesis and bank   The accepted length nearest 32,000 logic  RTL, netlist,
                                                 cells in *Sizing by window length*        run record
Utilization over the L at the floorplan          54% +/- 1 point                           Floorplan DEF
Utilization over the L, routed                   At most 61.7%                             Final DEF
Bounding box                                     1.4 to 1 +/- 1%, the floorplan's die      Final DEF
Notched quarter (north-east, or north-west in    No cell, pin, wire or via of ours         Final DEF
the derivative)
Tap accumulate paths, setup and hold, both       Not negative                              Timing sessions
modes, both corners
Clock tree                                       Section *Clock budgets*                   Timing sessions
===============================================  ========================================  =================

The size check of sign-off holds the netlist to 1.5 times the 64,000 cells of the locked limits,
so the requirement of about 32,000 cells is held here. The logic cells are counted as sign-off's
size check counts them, and both this count and that of all cells but the SRAMs must equal
sign-off's own figures (``logic_cells`` and ``synth_cells``). The window length must be the one
that the sizing runs give: of 24, 32 and 40 taps, 24 gives the count nearest 32,000. The bank has
one tap more than the window, so the netlist holds 25 taps.

Utilization counts the area of cells and SRAMs over the L, which is the die less its north-east
quarter (1,941,916 um2). Fill and decap cells are left out, and the kit needs no tap cells.
Routing adds the clock tree, repair and hold buffers and antenna diodes. Placement keeps every
cell out of the macro halos and channels (about 0.72 mm2, section *Outline*) and aims at a density
of 62% in the 1.22 mm2 left, so the cells can fill at most 0.759 mm2. With the SRAMs that is
61.7% of the L, the bound on the routed utilization.

The north-east quarter is searched for components, pin shapes, supply wires and vias, and the
routed wires and vias of every signal net. A wire counts with its width and its end extension, a
via with its shapes from the technology LEF, and a patch with its rectangle. Shapes may touch the
quarter's edges, where the beat, sign and marker pins sit.

The tap accumulate paths end at the data pins of the bank's 1,100 accumulator registers, found
as the flow's final report finds them, and are timed in both modes. Each session's worst setup
and hold slack over the whole design is compared with sign-off's figure of that mode and corner
and must agree within 5 ps. The sessions run in OpenROAD, as sign-off's do. The router's own
timer takes the early clock arrival at an output's reference pin where OpenROAD takes the late
one, and gave 39 ps less setup slack at ``aoa_valid`` in ``func`` at the fast corner.

The first run of the step, on the whole sign-off run of commit d590027 (SIGNOFF PASS), found one
miss. Two Metal3 patches of the router, on ``seg_antenna[1]`` and ``seg_antenna[2]``, reached
0.085 um into the notch at its west edge, at y = 706.0 and 753.5 um, and the GDS showed the same
two shapes. They sat on via stacks of wires that run along the edge 0.48 um inside the L, in the
0.5 um strip that the notch's Metal2 and Metal3 obstructions then left free for the pins. The
obstructions now stop one minimum spacing (0.21 um) short of the pin edges (section *Floorplan*),
so no shape of ours fits beyond the edge, and the routed layout of the next commit had nothing in
the notch, with no router marker. Every other target passed in that first run, and every session
agreed with sign-off's worst slack within 1 ps. 

Each target was seen to fail on a planted input. The scripts in ``tests/faults`` damage a copy of
an input, and the step reads the copy through its ``TARGETS_`` variables:

=========================  ==================================================  ======================
Script                     Damage                                              Fails
=========================  ==================================================  ======================
``extra_cells.py``         4,000 unconnected NAND gates in the netlist         ``synth_cells``,
                                                                               ``logic_cells``
``floorplan_wide.py``      The die a fifth wider (floorplan DEF or final DEF)  Utilization, aspect
                                                                               ratio
``notch_cell.py``          A placed cell moved into the notch                  ``notch``
``late_port_register.py``  ``clk`` port registers 0.2 ns after the mean        ``port_offset``
``tap_negative.py``        A tap setup slack of -10 ps in ``shift``            ``tap_setup``
=========================  ==================================================  ======================

A sign-off folder without parasitics and a timing report cut short also failed the step. Not
checked by the step: the pin sides and the other floorplan targets, which ``make floorplan-check``
holds, and the typical corner.

The first whole sign-off run (run record *First whole sign-off run*) read the routed layout of
commit 6ac93f3 and ran every check in both modes at the slow, typical and fast corners. It failed
the comparison of the final netlist's registers with the RTL, which led to the RTL change of commit
9eef4b4, and the check of the run record, which did not exist yet. Every other check passed. Power,
IR drop and the clock tree's figures are given in their own sections, the others here:

=====================================  =========
Figure                                 Value
=====================================  =========
Setup slack, ``func``, slow corner     +0.908 ns
Hold slack, fast corner                +0.037 ns
DRC violations                         0
LVS                                    clean
Router violations, antenna violations  0, 0
=====================================  =========

The first release run of ``make signoff`` on a clean checkout of commit 7a3e28a (run record *Release
run of make signoff*) rebuilt the layout of the frozen RTL, ran our own checks and then every
sign-off check, and gave SIGNOFF PASS. A run before it failed only the clock slew limit, at 11
register pins on leaves that also clocked far SRAMs, which led to the clock script's change in
that commit.

Release run
~~~~~~~~~~~

Release 1.0 is commit 17784b9. ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of
it with an empty ``build/`` (run record *Release 1.0*). The sign-off command refuses to write the
record in a release run, so the run compared its figures with the record of the whole run of
commit e5adc5e. It synthesized the design, built the layout to GDS and the hand-off views, ran our
own checks (four-state reset check, scan shift on the placed and final netlists, placed-design
check, clock gate checks, mutant proofs), the whole sign-off run with the release bars and all
seven planted faults, and then ``make targets``. It rebuilt the layout of commit e5adc5e exactly
(the same final DEF), so the figures of the whole run of that commit hold for the release. The
release bars leave out the kit's extra DRC rules at this size; they passed in the run of commit
e5adc5e on the same layout. Metal density is not checked by sign-off. The block carries no metal
or Activ fill, and the kit's density deck on the release GDS reports only minimum-density rules
(run record *Release 1.0*), which the chip's top-level fill must meet.

=============================================  =========================================
Figure                                         Value
=============================================  =========================================
Setup slack, slow corner                       +0.712 ns (``func``), +2.959 ns (``shift``)
Hold slack, fast corner, both modes            +0.058 ns
Tap accumulate paths, setup, slow and fast     +1.125 ns, +4.787 ns
Tap accumulate paths, hold, slow and fast      +0.609 ns, +0.206 ns
Clock latency and skew (``clk``, slow)         1.520 ns, 0.244 ns
Port skew, clock slew                          0.069 ns, 61.4 ps
Power on the workload, typical corner          29.5 mW
Static IR drop                                 0.047% (0.56 mV)
DRC, LVS, router markers, antenna              0, clean, 0, 0
Placed cells, cell area                        41,025, 663,860 um2
Logic cells, registers                         33,387, 5,038
Utilization over the L, floorplan and routed   54.2%, 56.8%
Lines and branches covered                     99.85%, 99.43%
Mutants caught                                 30 of 30, 18 of 20 in control logic
=============================================  =========================================

The tap figures are those of ``make targets`` on sign-off's parasitics. The SPEF of the hand-off
views is the flow's nominal extraction at both corners, since the kit ships one set of rules.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off coverage and mutation checks of commit 8fa8c8b give these results:

==============================================  =========
Figure                                          Value
==============================================  =========
Lines covered                                   99.85%
Branches covered                                99.43%
Mutants caught, all modules                     30 of 30
Mutants caught, control logic                   18 of 20
==============================================  =========

Two items are not covered. The default state of the drift corrector cannot be reached. The
``scan_mode`` bypass of the reset synchronizer is not driven by any bench run, and the scan shift
check drives it on the netlist instead.

Two mutants of the control draw survive the mutation check. Neither changes any output of the
block in the runs tried, so no bench run tells them apart, and we tried to prove each equivalent
to the design. The proofs are in ``tests/mutants`` and run as ``tests/mutants/prove.sh PROOF
TASK``; ``make mutant-proofs`` runs the two that decide the first mutant and the three that
decide the second up to the step from frame control's ports to the block's ports. The flow's
equivalence checker, run on the whole block from reset, reported both mutants as different on
registers it could not pair, and reported a mutant that does change the outputs the same way, so
it cannot decide this and a model checker takes the step.

* ``lory_first_path``, ``threshold_busy`` inverted at the compare of a noise tap other than the
  last. The threshold then runs extra steps during the noise taps. The compare of the last noise
  tap clears it and restarts its four steps in both designs, and only taps from ``N`` on read it.
  This holds because the noise tap count changes only with ``finder_start``: frame control loads
  both on the same edge, and the gated clock ticks in every cycle with ``finder_start``. A reset
  brings both designs to the same state. ``prove.sh noise_steady design`` proves the first fact,
  and ``prove.sh finder_pair mutant`` proves every finder output equal under it by k-induction.
  The same proof fails on a finder whose flag is never set at the last noise tap (outputs differ
  at step 23), and the first proof fails on a frame control that also loads the tap count at the
  end of an unload. This mutant is proved equivalent. The step from the gated clock and the reset
  to the proof's model (``async2sync``, zero initial state) is argued here, not machine-checked.
* ``lory_frame_control``, ``post_busy_seen`` stuck at 0. Ownership of the post-processing then
  ends only at the next frame start, not when the record is handed over. Read from the RTL, the
  mutant differs only when a start marker arrives in ``COMPLETE`` after the record and before the
  gap expires: both designs flag the marker error, and the mutant alone also pulses
  ``post_abort``. ``prove.sh frame_pair mutant`` shows that this extra ``post_abort`` is the only
  difference at frame control's ports, and that it comes only in a cycle without
  ``finder_start``, ``mid_ready`` or ``last_ready``, while ``post_busy`` and the drift
  corrector's mid and last flags are low. The proof fails with the flag stuck at 1. It takes the units around frame control as an
  environment, and two proofs now show that the real units keep that environment:

  * ``prove.sh search_once design`` proves that the search raises ``record_ready`` only in a
    search that no abort, search start or earlier record has followed. It counts the reads taken
    and the grid points finished since the last flush and holds them equal to the reads still in
    the pipeline.
  * ``prove.sh frame_environment design`` runs frame control, the unload, the drift corrector and
    the register file together, with the finder's results and every SRAM grant and word left free
    and the search reduced to the fact above. It proves each assumption of ``frame_pair``: the
    drift corrector waits for slot ``m`` or slot 7 only while ``post_busy`` is high and never for
    both, it waits for slot 7 only after taking slot ``m``, and the record comes only after both
    while ``post_busy`` is high. An unload ends once for each start and never in a start cycle,
    and the midway slot is 1 to 6. It also proves that the model of the drift corrector's flags
    in ``frame_pair`` equals the drift corrector's own registers.

  The search's guarantee holds for any input, so the two proofs do not lean on each other.
  ``make mutant-proofs`` runs both and then ``frame_pair``. Each new proof was seen to fail on a
  planted wrong unit (tasks ``wrong`` and ``wrong_*``): ``search_once`` on a search that ends a
  search at every grid point (claim fails at step 19 of ``wrong_trace``), and
  ``frame_environment`` on a register file that accepts a midway slot of 7 (step 2 of
  ``wrong_registers``) and on an unload that ends after each of its two passes (step 56 of
  ``wrong_unload_trace``). The prove-mode tasks ``search_once wrong`` and ``frame_environment
  wrong_unload`` end with status ERROR: induction fails and the solver then stops while writing
  the induction trace. At commit c1671c5 ``make mutant-proofs`` passed in 5 min 42 s, of which
  ``search_once`` took 2 s, ``frame_environment`` 3.5 s and ``frame_pair`` 9 s, the finder's
  proof taking the rest, and the wrong tasks above ran on the same commit. At commit 4b53334,
  which adds the ready pulses and the finder start to ``frame_pair``'s claim, all five passed
  again in 5 min 11 s.

  What remains argued is the step from frame control's ports to the block's ports. An abort in
  that cycle finds the drift corrector in ``IDLE`` with its operand flags, read pipe and rotation
  flag clear, the search without work and the finder drained, so it writes only the search's peak
  (``best_power``, ``best_index``). The peak is read again only after
  the next search start clears it in both designs, and the register file has taken the record
  two cycles before the earliest extra abort. ``tests/mutants/post_pair.sv`` states this as a
  proof over two copies of the finder, drift corrector and search, but its induction does not
  close yet (the last run fails on the drift corrector's operand flags outside the working
  states), so it is not in ``make mutant-proofs`` and this mutant stays listed as a weakness of
  the testbench. By this reading no input sequence at the block's ports shows the mutant, since
  the extra ``post_abort`` comes only after the record, while the post-processing is idle. The step from the gated clocks and
  the reset to the proofs' model is argued as for the finder's mutant.

With release 1.2's clock gates, sign-off's coverage and mutation checks of commit 4361548 give
lines 99.9% and branches 98.0% by the bench alone, and 30 of 30 and 18 of 20 mutants caught. The
branches that the gates made unreachable are ``else`` arms of load conditions whose gate is closed
when they would apply (the bridge's ``start`` and ``finish``, the drift corrector's wait states,
frame control's ``finder_go`` and ``unload_done``, the register file's record count). Two mutants
change only when a gate opens, a copy gate's test enable stuck at 1 and the search's flush delay
inverted in its enable, so the bench cannot see them. The clock gate checks catch both as a second
bench in the sign-off configuration, which runs the markers case with the checks bound in: the
gated clock of every gate cell must tick exactly in the cycles its enable or ``scan_en`` is high,
and a copy of the design with every gate held open must give the same outputs and gate enables in
every cycle. Sign-off counts that bench for coverage and mutants but not at a release, where the
bench alone gives 96.7% and 85.0% against bars of 26 of 30 and 14 of 20. The same two mutants
survive as in 1.1. The proofs now read each clock gate as open, since the bench's clock gate checks
show that every gated register equals a free-running one in every cycle of every run; that step
is argued from the bench, not proved.

Release 1.1
-----------

Release 1.1 adds the absolute floor of the first-path threshold (``DETECT.floor``, section
*First-path finder*) to the released layout of 1.0 as a functional ECO. The layout of 1.0 keeps
its outline, pins and every placed cell, and the change is made in the base layers, since 1.0 has
no spare cells.

What changes
~~~~~~~~~~~~

=========================================  ==========================================================
Register or logic                          Change
=========================================  ==========================================================
``u_regs``, ``cfg_floor[7:0]``             New, written with DETECT[23:16], reset 0
``u_frame``, ``frame_floor[7:0]``          New, taken from ``cfg_floor`` at a frame's first
                                           ``seg_start``, like the other DETECT fields
``u_frame``, ``post_floor[7:0]``           New, taken from ``frame_floor`` when the finder starts
``u_finder``, ``candidate_above``          Next state is also gated by :math:`P_t > floor \cdot 2^{26}`
Register read data, bits 23:16             DETECT now reads ``cfg_floor`` there
=========================================  ==========================================================

The 24 new registers are scan flops. Each joins the scan chain of the nearest register of its
clock, next to it, so the chains stay within 5% of each other (619 or 620 flops in chains 0 to 7
before, at most 644 after, if all 24 joined one chain).

How the ECO is kept
~~~~~~~~~~~~~~~~~~~

The RTL, testbench, model, cases and scripts of 1.0 stay as they are, so ``make signoff`` still
builds the 1.0 database from a clean checkout. Every change to RTL, testbench, model and cases is
a patch in ``eco/``, which make applies in name order to a copy of the tree. The ECO itself is a
stage of its own on 1.0's routed database:

#. Synthesize the patched RTL with the settings of 1.0.
#. Find the registers and other endpoints (register inputs, clock gate enables, SRAM inputs,
   output ports) whose fan-in logic differs between the two synthesized netlists, or that are new.
#. Disconnect those endpoints in 1.0's routed database and copy their fan-in cones from the new
   netlist, back to register outputs, ports, SRAM outputs and constants. Gates whose function and
   inputs already exist in the database are used as they stand rather than copied.
#. Remove the gates that are left without a load.
#. Add the new registers as scan flops. They are clocked by new leaf buffers of eight flops each,
   on the nearest branch of the ungated ``clk`` tree that has room, at the level of 1.0's leaf
   buffers. Reset and scan enable come from the nearest copy of those nets with room under the
   fanout limit. Each new flop joins the chain of the nearest flop of its clock, right after it.
#. A pin that needs a signal whose every copy is at the fanout limit gets a new buffer, which
   takes over the nearest load of that net that is not itself a buffer.
#. Place each new cell at the centre of the cells it connects to and legalize only the new cells,
   with every cell of 1.0 locked.
#. Route incrementally, repair antennas, fill and write the database, DEF, GDS and netlist.

The frozen-layout check compares the ECO's layout with 1.0's routed layout and keeps ports, pins,
pin order, outline and placement, with the gates that the ECO removes listed by name. The ECO's
sign-off configuration includes the same locked limits, points its design file at the patched
copy and holds the ECO's targets as goals. ``make signoff`` builds 1.0 and signs it off, then
builds the ECO on 1.0's routed database, runs our own checks on it (scan shift through its chains,
the four-state reset check of the patched RTL, the placed-design check, the mutant proofs on the
patched RTL, ``make eco-targets``) and signs it off. The stage is ``eco/eco.tcl`` after the edit
step ``scripts/eco_cones.py``.

For release 1.2 the patches were folded into the mainline tree exactly as make applied them, and
the ECO's sign-off configuration and patches left mainline. Both stay at the release commit
ddb07ac, which rebuilds 1.0 and the ECO. The edit step, the stage and their make rules stay for
the next change on 1.2's base.

The edit step finds the changed registers by simulating both netlists on 4,096 random patterns
from the same register, port and SRAM values, so a change that random patterns miss would be
left out. Sign-off's equivalence checks of the final netlist against the patched RTL and against
its synthesized netlist would then fail, and both passed.

ECO targets
~~~~~~~~~~~

The targets bound what the ECO may touch, and stand as goals in the ECO's sign-off configuration.
The frozen-layout check counts logic cells only. Fill cells are taken out within 20 um of each
new cell and put back after routing, and are not counted.

The first targets were derived from full copies of the changed cones and were too low (review
case E2). The edit step copies only gates whose function the layout lacks, so the targets follow
from the new logic:

* Cells moved: none, and cells resized: none. Every 1.0 cell is locked during legalization, and
  the ECO repairs no timing on 1.0's cells.
* Cells added: the 24 scan flops and their 3 clock leaf buffers (eight flops each, since the
  leaves near the changed units are full, review case E1), the load multiplexers of the new
  registers (about 40 cells with inverters), the floor compare (an 8-bit magnitude compare and a
  26-input OR, about 30), the gate that joins it to the noise compare (3), the read multiplexer of
  bits 23:16 where synthesis groups its 13 sources differently from 1.0 (about 80), and up to 10
  buffers where a net of 1.0 is at the fanout limit of 8. That is about 190, and the goal is at
  most 260.
* Cells removed: 1.0's gates that lose every load, mainly its read multiplexer of bits 23:16
  (about 50) and the last gates of ``candidate_above``'s next state. The goal is at most 100.
* Nets rerouted: each net with a new, moved or removed pin, about 2.5 for each added cell and 2
  for each removed one, so about 600. The goal is at most 700.

ECO results
~~~~~~~~~~~

The ECO's whole sign-off run of commit 0bbf367 (run record *ECO of release 1.1*) gave SIGNOFF PASS.
It added 177 cells, removed 55, resized and moved none and rerouted 524 nets. Setup slack is
+0.713 ns and hold slack +0.058 ns, the tap accumulate paths keep +1.124 ns of setup and +0.206 ns
of hold at their worst corners, ``clk`` skew is 0.246 ns against the budget of 0.301 ns, and the
power on the workload is 29.7 mW. Every figure of 1.0 that sign-off records lies within 2% in 1.1.
The release run of commit ddb07ac rebuilt the same layout (the same final DEF) and gave SIGNOFF
PASS with the release bars and both of the ECO's planted faults.

Release 1.2
-----------

Release 1.2 is a new base layout of the block with 1.1's function, less power and spare cells, for
the next tape-out of the anchor. Outline, pins and pin order stay those of 1.0 and 1.1, so the
chip's floorplan does not change, and the abstract of 1.2 equals 1.1's. The base layers are new.

What changes
~~~~~~~~~~~~

* The RTL of 1.1 is the mainline RTL. The floor field's patches are folded into the tree as make
  applied them to the ECO's copy, and the bench of 1.1 is the bench of 1.2 without change. The
  model, the cases and that bench decide that the function is bit-exact to 1.1.
* Clock gates for the five changes counted in *Power recovery of release 1.2*. Each is a
  ``lory_clock_gate`` with its test enable on ``scan_en``, so it is transparent in shift. The
  gates are listed in *Modes and clock gates*.
* Spare cells, placed after global placement (section *Spare cells*).
* The layout is rebuilt from synthesis with the flow of 1.1 and the same floorplan.

Spare cells
~~~~~~~~~~~

The spares serve a later change made in the metal layers only. Their mix follows the one change
this block has seen. Release 1.1 added 177 cells: 24 scan flops for three 8-bit registers, 58
AND-OR-invert gates and 29 inverters for the load multiplexers and the read multiplexer, 50 NAND,
NOR and OR-AND-invert gates (18 of them with three or four inputs, for a 26-input OR), 7 other
two-input gates and 9 buffers, 3 of them clock leaves. We place 12 clusters of 20 cells, 240 cells
in all, which hold every kind of cell that change used and about its number of each:

=======================  =============  ======  =========================================
Cell                     Each cluster   Total   Use
=======================  =============  ======  =========================================
``sg13g2_sdfrbpq_1``     2              24      A register bit, with scan and reset
``sg13g2_a22oi_1``       4              48      Load or read multiplexer bit
``sg13g2_inv_1``         3              36      Polarity, select
``sg13g2_nand2_1``       2              24      Decode, compare
``sg13g2_nor2_1``        2              24      Decode, compare
``sg13g2_o21ai_1``       2              24      Compare, enable
``sg13g2_nand3_1``       1              12      Wide decode
``sg13g2_nand4_1``       1              12      Wide decode or OR
``sg13g2_nor4_1``        1              12      Wide decode or OR
``sg13g2_a21oi_1``       1              12      Compare, enable
``sg13g2_buf_4``         1              12      A buffer for a long net or a clock leaf
Total                    20             240
=======================  =============  ======  =========================================

Each cluster also holds its tie cells, and every spare input is tied:

* ``RESET_B`` of the flops is tied high by one ``sg13g2_tiehi``, so the flops stay out of reset.
* The flops' ``CLK`` pins are tied low by a ``sg13g2_tielo`` of their own, so a spare flop is no
  clock sink and the tree builder leaves it alone.
* Every other input is tied low, by ``sg13g2_tielo`` cells of at most 8 loads each, the library's
  fanout limit, which takes seven ties in a cluster.

Outputs stay open, so a spare draws only leakage. A cluster is 20 cells and 9 ties, and the block
has 240 spare cells and 108 ties. The cells take 3,460 um2 and the ties 784 um2, 0.22% of the L,
against a routed utilization of 56.9% in 1.1 and the bound of 61.7% (section *Area and outline*).

The clusters are spread over the units' regions and weighted towards the logic that changes:
two each at the register file, the frame control and the finder, one each at the record, the
bridge with the memory access, the drift corrector, the search and the unload, and one in the
tap bank, which no change has touched. Each cluster goes to the mean place of its unit's cells
after global placement, or of one half of them where a unit has two clusters, split at the median
along the unit's longer side. The cluster's box (about 30 x 20 um, four rows) goes to the nearest
point, in steps of 5 um round that place, that lies in the core and clear of the macros, their
halos and channels, the gaps between macros and the notch. A change of half 1.1's size in the
register file and the frame control finds 10 flops (the two clusters of each and the record's)
within 160 um of the register file's centre, and a change of 1.1's size needs the spares of
every cluster, or a base-layer change.

The clusters are created after global placement and after the scan stitch, so that they follow the
logic and join no chain, and the detailed placer legalizes them with the rest. The spare cells,
their ties and the tie nets carry dont_touch, except the tie nets of the flops' clock pins, so
that repair, buffer removal, the clock tree, antenna repair and fill leave them as they are, while
the tree builder sees a plain constant net at a spare flop's clock. The flow checks after
detailed placement, after the clock tree and in the final report that every spare of the
placement report still stands, placed, with each input on a tie net of its cluster, and stops
otherwise. The scan checks leave the spare flops out by name and count them, and ``make targets``
counts the spares by kind apart from the logic cells, which are counted in the synthesized
netlist, where no spare may stand.

========================================  =============================================
Object                                    Name
========================================  =============================================
Spare cell                                ``spare_<cluster>_<kind>_<n>``, such as
                                          ``spare_regs0_nand2_0``
Clusters                                  ``regs0``, ``regs1``, ``frame0``, ``frame1``,
                                          ``finder0``, ``finder1``, ``record``, ``bridge``,
                                          ``drift``, ``search``, ``unload``, ``bank``
Kinds                                     ``sdfrbpq``, ``a22oi``, ``inv``, ``nand2``,
                                          ``nor2``, ``o21ai``, ``nand3``, ``nand4``,
                                          ``nor4``, ``a21oi``, ``buf4``
Tie cells                                 ``spare_<cluster>_tielo_<n>``,
                                          ``spare_<cluster>_tiehi_0``
Tie nets                                  ``spare_<cluster>_clock_0`` (flop clocks),
                                          ``spare_<cluster>_low_<n>``,
                                          ``spare_<cluster>_high_0``
========================================  =============================================

A metal-only change starts from the released routed database and keeps every cell where it is:

#. Find the spares nearest the logic to change, by name (``get_cells spare_frame0_*``).
#. Clear dont_touch on each spare taken and on the tie nets of its inputs, since the database
   refuses to disconnect a pin of a marked cell or net.
#. Take each input off its tie net and join it to its new net. A tie left without loads stays.
#. A spare flop taken into use gets its ``CLK`` from a leaf of its clock with room under the
   fanout limit of 8, or from the cluster's ``buf4`` as a new leaf, ``RESET_B`` from a copy of the
   reset, ``SCE`` from ``scan_en``, and joins the chain of the nearest flop of its clock.
#. Keep the name of each spare taken into use and list it, since the list alone tells a used
   spare from a free one.
#. Route the changed nets incrementally, refill, and write the database, DEF, GDS and netlist as
   a new variant of the flow. The base layers must equal the release's.

Sign-off's frozen check counts a renamed cell as one cell removed and one added, and the goals of
a metal-only release are ``cells_added`` and ``cells_removed`` of 0. A spare taken into use
therefore keeps its name ``spare_<cluster>_<kind>_<n>``.

The edit step writes the spares it takes to ``eco/spares_used.tsv``, which is committed with its
generator. It is tab-separated, with the header line ``spare kind function x y`` and one line for
each spare taken:

============  ==================================================================================
Column        Content
============  ==================================================================================
``spare``     The spare's name, which it keeps, such as ``spare_finder0_nand2_0``
``kind``      The kind of the spare's name (``nand2``)
``function``  What the cell does in the change, in a few words
``x``, ``y``  The cell's placement origin in the release, in um with three decimals
============  ==================================================================================

Make passes the list as ``SPARES_USED`` to the spare check of the final report, the scan trace,
``make targets`` and the hand-off constraints check, and the ECO's rules take
``eco/spares_used.tsv`` unless ``SPARES_USED`` names another file. Without it they check the
release as before. With it, a listed spare counts as logic and no longer as a free spare, so the
spare counts drop by the listed spares (24 spare flops less those listed) and the utilization
without the spares leaves out only the free ones. Each listed spare must stand as the same cell
at the listed place, and a listed flop must be clocked and in a chain. A listed gate may keep some
inputs on a tie, such as a ``nand3`` that serves as a ``nand2``. Every unlisted spare is checked
as in the release. The final report also compares every spare, used or not, with the release's DEF
for its cell, place and orientation, so a spare that is lost, moved, resized or rewired outside
the list stops the flow.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of commit 4361548 (run record *New base of release 1.2*) gave SIGNOFF PASS
with every check of our own and every target met, and wrote the recorded figures. The release run
of commit 7c458af rebuilt the same layout and gave SIGNOFF PASS with the release bars (run record
*Release 1.2*). Beside 1.1's release run:

=============================================  ==================  ==================
Figure                                         1.1                 1.2
=============================================  ==================  ==================
Power on the workload, typical corner          29.7 mW             20.57 mW
Sequential, clock, combinational, macro        18.6, 7.3, 3.2,     11.9, 5.0, 3.1,
                                               0.6 mW              0.6 mW
Setup slack, slow corner, ``func``             +0.713 ns           +0.555 ns
Hold slack, fast corner                        +0.058 ns           +0.062 ns
Tap paths, setup slow and fast                 +1.124, +4.787 ns   +1.005, +4.739 ns
Tap paths, hold slow and fast                  +0.609, +0.206 ns   +0.583, +0.222 ns
Clock gate enables, setup and hold, worst      not read            +1.294 ns slow,
                                                                   +0.320 ns fast
``clk`` latency and skew, slow corner          1.521, 0.246 ns     1.529, 0.213 ns
SRAMs from the register mean, slow corner      within 0.226 ns     +0.140 to +0.189 ns
Logic cells, spare cells and ties              33,387 + 1.1's 177  33,599, 240 and 108
Utilization over the L, routed                 56.9%               57.4% (57.1% without
                                                                   the spares)
DRC, LVS, static IR drop                       0, clean, 0.56 mV   0, clean, 0.52 mV
=============================================  ==================  ==================

The power is 24% under the 27.0 mW target and 31% under 1.1's. The count expected about 22.3 mW;
it priced a free register with its tree below what sign-off measures, so the free-running groups
saved more than counted.

Release 1.3
-----------

Release 1.3 adds ``STATUS.floor_rejected`` (section *Floor rejection*) to release 1.2 as a change
in the metal layers only, as the chip would take it after the base layers are made. Every cell of
1.2 stays where it is, the new logic is built from spare cells joined by new wiring, and Metal5 and
the layers above it, which hold the grid and meet the chip's TopMetal2, keep every shape. The
frozen design stays as released. At release 1.3 (commit c52ecc2) mainline built 1.2, and the change
lived in ``eco/`` as the RTL, model, case, bench and mutant patches, the change's logic in spare
kinds, its binding to 1.2's nets and the stage that makes it on 1.2's routed database. Since then
the patches are folded into mainline's RTL, model, cases and bench, and release 1.3 is rebuilt from
its commit. Mainline holds 1.3's function without a released layout of its own.

Splitting the compare
~~~~~~~~~~~~~~~~~~~~~

The new bit needs the threshold compare and the floor compare apart, and 1.2's netlist has
neither: synthesis merged both into one cone of about 330 gates that ends at the ``o21ai``
``u_finder/_7720_``, which loads ``candidate_above``. No net of the cone equals either compare,
and a threshold compare of its own would take about 134 cells of the spare kinds even from the
shifted power nets, more ``a21oi`` and inverters than the whole block holds. We therefore take the
floor out of the cone and build it again beside it:

* The cone's floor inputs are tied low. With a floor of 0 the cone gives the threshold compare and
  ``tap_power > 0``, which is the threshold compare alone, since crossing a threshold of 0 or more
  needs power. Fourteen pins on ``post_floor[7:1]`` go to low ties. ``post_floor[0]``'s net runs
  on Metal5, so its two pins stay and the two pins after them go to high ties instead, the values
  that they take with a floor of 0.
* The floor compare, ``{tap_power[33:26], |tap_power[25:0]} > {floor, 0}``, is built from spares
  and joins the cone at A1 of ``u_finder/_7720_``, whose input arrives more than 2 ns before A2. The late
  pin A2 keeps its net and its single load, as the review asked (review table, T1).
* The set term reads the end of the threshold compare (``_3630_`` and ``_3846_``, the OR inputs of
  ``_7720_``), ``candidate_valid``'s next state and the noise-tap compare of ``candidate_noise``,
  and the sticky register, its clear and the read term follow the RTL.

The change's logic is ``eco/floor_logic.sv``, whose ports are nets of 1.2's netlist
(``eco/floor_binding.json``). The review proved the cone claims by SAT on the final netlist
(review table, T9), and sign-off's equivalence checks prove the patched netlist against the
patched RTL.

================================  ===============================================================
Input of the change               Net of release 1.2
================================  ===============================================================
``tap_power[33:26]``              The flops' nets, or their buffered copies ``net4127``,
                                  ``net4128`` and ``net9735`` for bits 26, 28 and 30, whose flop
                                  nets run on Metal4
``|tap_power[25:0]``              The four NORs (``u_finder/_3605_`` to ``_3608_``) of the cone's
                                  NAND4 ``_3609_``, whose net runs on Metal5
``post_floor[7:1]``, ``[0]``      The flops' nets, and for bit 0 the inverse ``u_finder/_3611_``
Threshold compare                 ``u_finder/_3630_`` (early) and ``u_finder/_3846_`` (late)
Compare cycle, noise tap          ``u_finder/_3856_``, ``u_finder/_3854_``
STATUS write, write data bit 6    ``u_regs/_0265_``, ``_0160_`` (``copy_data[6]``)
STATUS index, inverse             ``u_regs/_0264_``
Read data bit 6                   Input D of the NAND4 ``remap10529`` that makes it (``_0515_``),
                                  since its output net runs on Metal5
================================  ===============================================================

Binding the spares
~~~~~~~~~~~~~~~~~~

Synthesis maps the logic onto the eleven spare kinds alone (39 cells). The edit step,
``scripts/eco_spares.py``, places each gate where the pins that it joins pull it, with the nets
after the late threshold input and the register's clock weighted 30 times, then binds each gate to
the free spare that keeps the nets shortest and improves the binding by moves and swaps. A kind in
short supply is built from another with inputs joined or tied (a ``nand2`` from a ``nand3`` with
one input high, an inverter from any NAND or NOR with joined inputs, an ``a21oi`` from an
``a22oi``). The clusters at the finder and the register file come first, and ``frame1`` with
them, because the register must sit by the only ``clk`` leaves with room (review table, T3). A
touched net is routed anew below Metal4, so the step takes no net, tie or spare whose wiring uses
Via3 or a layer above, except three Metal4 nets that it names: ``tap_power[31]``, whose net and
only copy both use Metal4, ``post_floor[5]``, which must leave the cone, and the ``clk`` leaf. This
bars 13 spares whose tie nets run on Metal4 (four each in ``finder0`` and ``regs0``, three in
``search``, two in ``drift``).

The register is ``spare_frame1_sdfrbpq_1``. Its ``CLK`` joins ``clknet_leaf_128_clock_root_net``
(7 sinks before), a leaf of the register tree within 0.03 ns of the sticky flops (review table,
T3), ``RESET_B`` a copy of the core reset with room, ``SCE`` a ``scan_en`` net with room, and it
joins chain 2 after ``u_frame/mid_unloaded``, a flop on the same leaf, so that its shift paths see
no skew. The chains are then 624 to 625 flops long. The change takes 40 spares, and 200 stay free.
The two tables are written by ``scripts/spare_table.py`` from ``eco/spares_used.tsv`` and the
final DEF:

==========================  ========================================================
Spare                       Function
==========================  ========================================================
``spare_finder0_a21oi_0``   floor compare
``spare_finder0_a22oi_0``   floor compare (nand2 from a a22oi)
``spare_finder0_a22oi_1``   floor compare (a21oi from a a22oi)
``spare_finder0_inv_2``     floor compare
``spare_finder0_nand2_0``   floor compare
``spare_finder0_nand2_1``   floor compare
``spare_finder0_nand4_0``   floor compare (inv from a nand4)
``spare_finder0_nor2_0``    floor compare
``spare_finder0_nor2_1``    floor compare
``spare_finder0_o21ai_0``   floor compare
``spare_finder0_o21ai_1``   floor compare
``spare_finder1_a21oi_0``   floor compare
``spare_finder1_a22oi_1``   floor compare (a21oi from a a22oi)
``spare_finder1_a22oi_2``   floor compare
``spare_finder1_a22oi_3``   floor compare
``spare_finder1_inv_0``     floor compare
``spare_finder1_inv_1``     floor compare
``spare_finder1_inv_2``     floor compare
``spare_finder1_nand2_0``   floor compare (inv from a nand2)
``spare_finder1_nand2_1``   floor compare
``spare_finder1_nand4_0``   floor compare
``spare_finder1_nor2_0``    floor compare (inv from a nor2)
``spare_finder1_nor2_1``    floor compare
``spare_finder1_nor4_0``    floor compare (inv from a nor4)
``spare_finder1_o21ai_0``   floor compare
``spare_finder1_o21ai_1``   floor compare
``spare_frame1_a22oi_1``    floor compare (a21oi from a a22oi)
``spare_frame1_a22oi_3``    set and hold of floor_rejected
``spare_frame1_inv_0``      set and hold of floor_rejected
``spare_frame1_inv_1``      candidate_above input
``spare_frame1_inv_2``      floor compare
``spare_frame1_nand2_1``    set and hold of floor_rejected (inv from a nand2)
``spare_frame1_nor2_0``     candidate_above input
``spare_frame1_nor2_1``     floor compare
``spare_frame1_nor4_0``     set and hold of floor_rejected
``spare_frame1_sdfrbpq_1``  STATUS.floor_rejected register
``spare_regs1_inv_0``       STATUS read of floor_rejected
``spare_regs1_inv_2``       STATUS read of floor_rejected
``spare_regs1_nand2_0``     set and hold of floor_rejected
``spare_regs1_o21ai_0``     STATUS read of floor_rejected
==========================  ========================================================

========  =======  =====  ===  =====  ====  =====  =====  =====  ====  =====  ====  =====
Cluster   sdfrbpq  a22oi  inv  nand2  nor2  o21ai  nand3  nand4  nor4  a21oi  buf4  Total
========  =======  =====  ===  =====  ====  =====  =====  =====  ====  =====  ====  =====
bank            2      4    3      2     2      2      1      1     1      1     1     20
bridge          2      4    3      2     2      2      1      1     1      1     1     20
drift           2      4    3      2     2      2      1      1     1      1     1     20
finder0         2      2    2      0     0      0      1      0     1      0     1      9
finder1         2      1    0      0     0      0      1      0     0      0     1      5
frame0          2      4    3      2     2      2      1      1     1      1     1     20
frame1          1      2    0      1     0      2      1      1     0      1     1     10
record          2      4    3      2     2      2      1      1     1      1     1     20
regs0           2      4    3      2     2      2      1      1     1      1     1     20
regs1           2      4    1      1     2      1      1      1     1      1     1     16
search          2      4    3      2     2      2      1      1     1      1     1     20
unload          2      4    3      2     2      2      1      1     1      1     1     20
Total          23     41   27     18    18     19     12     10    10     10    12    200
========  =======  =====  ===  =====  ====  =====  =====  =====  ====  =====  ====  =====

ECO targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration includes the locked limits and the power goal unchanged, and adds
the goals of a metal-only change: ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` of 0. Its ``[frozen]`` table keeps the ports, pins, pin order, outline, placement
and base layers, and the shapes of Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2.

The bound on ``nets_rerouted`` is derived from the edit list before the layout stage runs. The
edits touch 95 nets: the 40 new ones and every net that gains or loses a pin (inputs, ties, the
clock leaf, the reset and scan enable copies, the chain's net and the two moved loads). Every
other net is held, but the router may shift a held neighbour's wire aside below Metal4 where a
touched net must pass. We allow half as many again for those, so the bound is 143.

The stage, ``eco/metal.tcl``, runs on 1.2's ``6_final.odb`` in a flow variant of its own. It takes
each spare (dont_touch off the spare and its tie nets), makes the connections of the edit list,
sets dont_touch on every other net, removes the touched nets' wires, routes them on Metal2 and
Metal3 by incremental global routing and detailed routing, mends antennas by metal alone, and stops
if any cell was added, removed, moved or resized. The flow's final report and GDS merge run on its
result.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of the ECO's configuration at commit c4a54af (run record *ECO of release
1.3*) gave SIGNOFF PASS with every own target met, and wrote the recorded figures. The release
run of commit c52ecc2 from a clean checkout signed off 1.2 and the ECO with the release bars and
rebuilt the same final DEF (run record *Release 1.3*). Beside 1.2's whole run:

=============================================  ===================  ===================
Figure                                         1.2                  1.3
=============================================  ===================  ===================
Cells added, removed, resized, moved           n/a                  0, 0, 0, 0
Nets rerouted (bound 143)                      n/a                  101
Masks changed (XOR against 1.2)                n/a                  Via1, Metal2, Via2,
                                                                    Metal3, Via3, Metal4
Setup slack, slow corner, ``func``             +0.555 ns            +0.485 ns
Hold slack, fast corner                        +0.062 ns            +0.062 ns
Tap paths, setup slow and fast                 +1.005, +4.739 ns    +1.005, +4.739 ns
Tap paths, hold slow and fast                  +0.583, +0.222 ns    +0.583, +0.222 ns
Clock gate enables, setup and hold, worst      +1.294 ns slow,      +1.294 ns slow,
                                               +0.320 ns fast       +0.333 ns fast
``clk`` latency and skew, slow corner          1.529, 0.213 ns      1.529, 0.213 ns
Port registers, SRAMs from the register mean   0.037 ns, +0.140     0.037 ns, +0.140
                                               to +0.189 ns         to +0.189 ns
Power on the workload, typical corner          20.57 mW             20.58 mW
DRC, LVS, antennas, static IR drop             0, clean, 0,         0, clean, 0,
                                               0.52 mV              0.52 mV
Spare cells free                               240                  200
=============================================  ===================  ===================

The worst setup path of 1.3 is the new set term, from the finder's compare through
``spare_frame1_nor4_0``, ``a22oi_3`` and ``inv_0`` into the register (+0.485 ns), which leaves 1.2's
worst path (+0.555 ns) second. ``make eco-nets`` reads every touched net in sign-off's own
slow-corner session of ``func``: the slowest is ``u_finder/_3854_``, the noise-tap compare, at a
1.22 ns slew on 45 fF with 3.34 ns of slack, against the library's 2.51 ns. The nearest free
``buf4`` stands about 130 um from its driver, so most of the wire would stay before it; no net of
the change calls for a buffer at these slews and slacks, and none was taken. The RTL check rests
185 of 16,678 compare points on random cycles rather than a proof, 3 of them in the CORDIC and the
rest in the finder and the search, against 187 in 1.2 (section *Equivalence*).

The 150 MHz grade
-----------------

The next base layout of the block is a faster grade with release 1.3's function. ``clk`` runs at
150 MHz (6.667 ns) in ``func``. The outline, the SRAMs, the pins and pin order, scan, ``hclk`` at
20 ns, both clocks at 40 ns in ``shift``, the uncertainties, the 5% derates and the power goal of
27.0 mW on the workload stay as they are. The grade's sign-off configuration
(``signoff/lory_aoa_150.toml``) holds the specification's limits with ``clk`` at 6.667 ns in
``func``, and the same layout must still sign off at 133 MHz under the main configuration.

We derive the grade's budgets below from the signed-off layout of release 1.2 (final DEF with the
SHA-256 ``37e9ac2a341f1641``, the whole run of commit 4361548, rebuilt by the release runs of
commits 7c458af and c52ecc2), from the kit's Liberty files and from this specification. The figures
of that layout are in the run records *New base of release 1.2*, *Release 1.2* and *Release 1.3*, in
its recorded figures (``runs/signoff.csv``) and in section *Results of release 1.3*. A figure of
that layout moved from 7.518 ns to 6.667 ns is called derived. It is exact for 1.2's layout, but the
grade gets a layout of its own, so for the grade every derived figure is an estimate, and so is
every figure read from a Liberty table. The trial of the grade (run record *Trial of the 150 MHz
grade*, commit 12da1d8) synthesized and placed the new netlist at 6.667 ns and built a first clock
tree. Subsection *Trial* gives its figures beside these estimates, with the fixes it calls for.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

One set of constraint files must serve both grades, with the period of ``clk`` in ``func`` taken
from the mode. These constraints follow that period:

==========================================================  =========  =========
Constraint                                                  133 MHz    150 MHz
==========================================================  =========  =========
``clk`` period in ``func``                                  7.518 ns   6.667 ns
Scan ports on ``clk`` in ``func``, 40% of the period        3.007 ns   2.667 ns
Crossing bound and ``rst_n`` bound, one ``clk`` period      7.518 ns   6.667 ns
``hresetn`` into the ``clk`` half, AHB budget plus one      17.518 ns  16.667 ns
``clk`` period
Crossing bounds in ``shift``, one ``clk`` period            7.518 ns   6.667 ns
``rst_n`` into ``hclk`` and ``hresetn`` into ``clk`` in     23.518 ns  22.667 ns
``shift``
==========================================================  =========  =========

The crossing bounds of ``shift`` keep one functional period while its clocks run at 40 ns, so the
grade's configuration sets the period in both modes. The other port budgets, the uncertainties
(0.225 ns for setup on ``clk``, 0.6 ns on ``hclk``, 0.05 ns for hold), the derates, the port
drivers and loads, and the clocks and port budgets of ``shift`` are the same in both grades.

Sign-off takes the setup slack of a path inside ``clk`` at the slow corner as

.. math::

   S = T - u - t_{su} - \big(1.05\,(L_{launch} + d) - 0.95\,L_{capture} - c\big)

with the period :math:`T`, the setup uncertainty :math:`u`, the capturing register's setup time
:math:`t_{su}`, the clock latencies :math:`L` at the two registers, the delay :math:`d` from the
launching clock pin to the capturing data pin, and the reconvergence credit :math:`c` for the part
of the tree that both registers share. Only :math:`T` depends on the grade. On one layout every
setup check inside ``clk`` therefore loses 0.851 ns (7.518 - 6.667 ns) at 150 MHz, and no hold check
changes.

It follows that a layout which meets the grade's timing meets the main configuration's too. Every
setup check of ``clk`` has 0.851 ns more at 133 MHz (0.511 ns more at the scan ports, whose budget
is 40% of the period), the crossing bounds of both modes are longer, the clock budgets in percent
of the period are wider, and hold and ``hclk`` are the same. The two benches run at different ratios
of ``clk`` to ``hclk`` and must both pass, and the power at 133 MHz is lower.

On 1.2's layout the worst setup slack in ``func``, +0.555 ns from ``u_search/pair_pipe[1]`` to
``u_search/real_b[25]``, becomes -0.296 ns, and every path with less than +0.851 ns at 7.518 ns
fails. The recorded figures hold only the worst slack, so the trial's path table gives the others.
The worst path runs through ``u_search/_09840_``, an ``sg13g2_o21ai_1``, the only size of that
function in the library. At the slow corner it takes 0.88 to 0.96 ns to drive the 71 fF with a
1.09 ns slew, as sign-off reported, while the same gate driving an ``sg13g2_buf_4`` that takes the
71 fF needs about 0.5 ns for both with a 0.13 ns slew. The buffer alone thus recovers about 0.4 ns,
and the sharper edge speeds up the gates after it. A path deep in logic can instead lose the phasor
select to a register loaded from the next state of ``pair_pipe``, which costs no cycle (section
*Search and angle latency of the grade*).

Tap accumulate paths at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulate stays one cycle with no timing exception. Its worst setup path on 1.2's layout had
+1.005 ns at the slow corner and +4.739 ns at the fast corner (``make targets`` on sign-off's
parasitics, run record *Release 1.2*). With the sign-off terms of the equation above:

================================================  ==========  ==========
Term, slow corner                                 7.518 ns    6.667 ns
================================================  ==========  ==========
Period                                            7.518       6.667
Setup uncertainty                                 -0.225      -0.225
Path with its setup, derates and clock terms      -6.288      -6.288
Slack                                             +1.005      +0.154
Slack at the fast corner (measured +4.739)        +4.739      +3.888
================================================  ==========  ==========

The 6.288 ns are measured as a whole. Split with the Liberty of ``sg13g2_sdfrbpq_1`` at the slow
corner (0.1 ns clock slew), they hold about 0.33 ns of setup and 0.40 ns of clock-to-output with its
derate. That leaves about 5.56 ns for the add, the clamp, the load select and the clock terms, of
which the 5% late derate takes about 0.26 ns. Hold of the tap paths stays +0.583 ns at the slow
corner and +0.222 ns at the fast corner.

The margin of +0.154 ns is 2.3% of the period and about the size of the change between two of our
layouts (+1.124 ns in 1.1, +1.005 ns in 1.2). Useful skew cannot help the loop. Every accumulator
bit both launches and captures, since the clamp reads the top bits of the sum and sets every bit.
The levers are a faster adder structure in synthesis, sizing along the carry and the clamp's select,
and placing each tap's accumulators and their logic closely. The target stays the locked one (not
negative at both corners), and we aim for at least +0.15 ns at sign-off.

Port budgets at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at our registers, so the 1.529 ns of ``clk``
latency at the slow corner in 1.2 does not come off a port's share inside the block. Two clock terms
do. The port register may sit off the mean by up to 2% of the period (0.133 ns at 150 MHz, 0.037 ns
measured in 1.2), and the derates act on the part of the tree that the port register does not share
with the reference register of the mean, at most 10% of the latency (0.153 ns) when they share
nothing. Before the tree is built the clocks are ideal, so neither term is in the trial's figures.

For each port budget of the constraints and limits, the time left inside the block at the slow
corner is the period less the budget and the uncertainty:

===================================  ======  =======  =======  ========  =========================
Ports                                Budget  Inside,  Inside,  150 MHz,  Path inside the block
                                             133 MHz  150 MHz  less the
                                                               clock
                                                               terms
===================================  ======  =======  =======  ========  =========================
``rx_*``, ``seg_*`` in               2.7 ns  4.593    3.742    3.456     Port buffer, wire from
                                                                         the notch, pin register
``sts_*`` in                         3.4 ns  3.893    3.042    2.756     As above
``aoa_ready`` in                     2.7 ns  4.593    3.742    3.456     Accept logic, load select
                                                                         of 65 record flops
``aoa_valid``, ``aoa_record`` out    3.8 ns  3.493    2.642    2.356     Clock to output, port
                                                                         buffer, wire to the pin
``scan_in[7:0]``,                    40%     4.286    3.775    3.489     First or last flop of a
``scan_out[7:0]`` in ``func``                                            chain
``ahb_*``, ``hresetn``               10 ns   9.4      9.4      As at     ``hclk`` (20 ns)
                                                               133 MHz
``scan_in[8]``, ``scan_out[8]``      8 ns    11.4     11.4     As at     ``hclk``
                                                               133 MHz
===================================  ======  =======  =======  ========  =========================

Figures inside the block are in ns. The worst case of the clock terms is 0.286 ns at 150 MHz
(0.133 ns and 0.153 ns). ``scan_en`` and ``scan_mode`` are held by case analysis in ``func`` and
have no path there. The record outputs need about 0.40 ns of clock to output, a port buffer into
20 fF and the wire from the record register to its pin, about 0.8 ns with the derate if the register
sits near the south pins, against 2.356 ns (an estimate from the Liberty, without the wire's
parasitics). The input ports go into pin registers, or through a few gates and the select of the
record register, with more room than the outputs. No port budget of the grade is expected to bind.

SRAM paths at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~

A read is captured at the next edge after the macro is clocked, in a register at the macro's pins
with no logic between, so a read path is the macro's clock to output and the register's setup. The
write, address and enable pins come straight from pin registers. The figures below are read from the
kit's Liberty of ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and ``RM_IHPSG13_1P_256x48_c2_bm_bist`` at
0.107 ns of clock slew, 0.107 ns of data slew and 10 fF on each output:

=================================================  ==================  ==================
Figure                                             256x32 (CIR)        256x48 (steering)
=================================================  ==================  ==================
Clock to ``A_DOUT``, rise and fall, slow corner    5.19, 5.08 ns       5.32, 5.21 ns
Setup of ``A_ADDR``, rise and fall, slow           -0.73, -0.60 ns     -0.73, -0.60 ns
Setup of ``A_DIN`` and ``A_BM``, slow              -0.74, -0.68 ns     -0.91, -0.86 ns
Setup of ``A_MEN``, slow                           0.32, 0.45 ns       0.32, 0.45 ns
Setup of ``A_WEN``, slow                           0.31, 0.44 ns       0.31, 0.44 ns
Setup of ``A_REN``, slow                           -0.07, 0.12 ns      -0.07, 0.12 ns
Minimum high pulse at ``A_CLK``, slow              0.40 ns             0.40 ns
Hold of ``A_ADDR``, slow corner                    0.85 ns             0.85 ns
Hold of ``A_DIN`` and ``A_BM``, slow               0.85 ns             1.02 ns
Hold of ``A_MEN``, ``A_WEN``, ``A_REN``, slow      0.38 to 0.41 ns     0.38 to 0.41 ns
Hold of ``A_ADDR``, fast corner (-55 C model)      0.34, 0.28 ns       0.34, 0.28 ns
Hold of ``A_DIN`` and ``A_BM``, fast               0.29, 0.27 ns       0.35, 0.33 ns
Hold of ``A_MEN``, ``A_WEN``, ``A_REN``, fast      0.16 to 0.19 ns     0.16 to 0.19 ns
=================================================  ==================  ==================

The Liberty gives no minimum period for the macros. The read path at 150 MHz, slow corner:

=========================================================  ==========  ==========
Term                                                       CIR         Steering
=========================================================  ==========  ==========
Period less the setup uncertainty                          6.442       6.442
Clock to output with the 5% late derate                    -5.45       -5.59
Setup of the read register (``sg13g2_sdfrbpq_1``)          -0.32       -0.32
Slack with the macro and its register clocked together     +0.67       +0.53
Macro clocked after its own read registers, at the budget  -0.19       -0.19
Slack at the budget                                        +0.48       +0.34
=========================================================  ==========  ==========

The offset that counts is the macro's against its own read registers, not against the register
mean. The read registers are clocked through their own gate (``u_read_gate``) and may sit off the
mean within the skew budget. A macro 0.200 ns after the mean, within 3% of the period, with its read
registers 0.133 ns before the mean is clocked 0.333 ns after them, which leaves the steering reads
+0.04 ns at worst. The grade therefore budgets each SRAM clock pin against the earliest of its own
read data registers, at most 0.190 ns after it, and ``make targets`` holds that budget at both
corners of ``func`` at 6.667 ns (``sram_read_offset``, beside the 3% from the mean). As for the
other clock budgets, each arrival is taken midway between its early and late figure. Timed on the
Liberty without wires, the budget leaves +0.49 ns for the CIR reads and +0.35 ns for the steering
reads (*Design review*, section *Review of the plan of the 150 MHz grade*, G3).

The derate on the clock branches that a macro and its read registers do not share comes off as
well, at most 10% of about 1.7 ns (0.17 ns) when they share nothing, which leaves the steering reads
+0.17 ns in the worst case. At 133 MHz each figure is 0.851 ns larger, and no budget against the
read registers is set. The derate on the macro's access alone costs 0.27 ns, the largest term after
the access. These are estimates from the Liberty, and the steering reads are the tightest SRAM
budget of the grade.

Every 10 ps that a macro is clocked later than its read registers comes off its reads. A late macro
also needs more hold delay at its inputs, while only the write setup gains from it. We therefore
want the macros' clock pins at or slightly before their registers' in the grade, not after them as
in 1.2.

Hold at the SRAM inputs is set by the slow corner, where the macros' hold times are longest. Straight
from a pin register the hold slack at the slow corner is -0.58 ns at ``A_ADDR`` and -0.78 ns at the
steering ``A_DIN``, against -0.29 and -0.32 ns at the fast corner, so hold repair adds 0.7 to
0.9 ns of delay at the address, data and mask pins, as it did in 1.2. Their setup times are
negative, and they keep more room than the enables. At the enables the repair adds about 0.27 ns with the flow's
0.1 ns margin. From a pin register with about 0.42 ns of clock to output and wire, the worst input
(``A_MEN``, 0.45 ns of setup) then leaves about 6.442 - 1.05 x 0.42 - 0.45 - 0.27 = 5.3 ns before
the macro's own clock offset.

Clock gate enables and clock budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enables of the 35 clock gates had +1.294 ns of setup at the slow corner and +0.320 ns of hold at
the fast corner on 1.2's layout (``make targets``, run record *Release 1.2*). At 6.667 ns the setup
becomes +0.443 ns and the hold stays. The setup of ``sg13g2_slgcp_1`` at its enable is 0.13 to
0.20 ns at the slow corner and is inside those figures. The gate's clock leads its registers by the
depth of its subtree, so the rule of section *Modes and clock gates* stays, and an enable is a flop
or a few gates of logic.

The clock budgets of section *Clock budgets* at 6.667 ns:

=========================================  ======================  ========  ========  ===========
Figure                                     Rule                    133 MHz   150 MHz   1.2, slow
=========================================  ======================  ========  ========  ===========
``clk`` mean latency at the registers      10% of it within the    2.25 ns   2.25 ns   1.529 ns
                                           setup uncertainty
``clk`` skew at the registers              4% of the period        0.301 ns  0.267 ns  0.213 ns
``clk`` port registers off the mean        2% of the period        0.150 ns  0.133 ns  0.037 ns
SRAM clock pins from the register mean     3% of the period        0.226 ns  0.200 ns  +0.140 to
                                                                                       +0.189 ns
SRAM clock pins after own read registers   Grade's read paths      none      0.190 ns  not read
=========================================  ======================  ========  ========  ===========

The 1.2 column is ``make targets`` on sign-off's parasitics (run records *Release 1.2* and *Release
1.3*). The ``hclk`` budgets (6.0 ns of latency, 0.800 ns of skew, 0.400 ns at the port registers)
are unchanged. Sign-off's own check of the port registers allows 3% of the period or 500 ps in a
block with macros, which is 0.5 ns in both grades. The SRAM clock pins of 1.2 would meet the grade's
0.200 ns by 11 ps, the thinnest clock budget, and the read paths above want them earlier anyway.

``make targets`` derives these budgets from the period that ``GRADE`` or ``CLK_PERIOD_NS`` gives
and times its sessions at that period. At 6.667 ns it reads the sign-off run of the grade's
configuration (``build/signoff/lory_aoa_150``) and keeps its sessions in ``build/targets_150``, so
a layout of the grade is never held to the 133 MHz run.

SRAM clocks of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM read is the path that the grade's period binds first, and the trial showed that a macro
clocked after its read registers fails it. We therefore clock each macro early on purpose. Let
:math:`o` be the arrival at the macro's ``A_CLK`` less the arrival at one of its own read data
registers, each taken midway between its early and late figure. The read's setup is set by the
earliest read register and its hold by the latest. The terms that :math:`o` moves at 6.667 ns are
these:

=============================================  ===================================================
Path                                           Effect of the offset
=============================================  ===================================================
Read, macro to read register                   Gains :math:`-o`. At :math:`o = 0` the steering
                                               read has +0.53 ns on the Liberty, less at most
                                               0.17 ns of derate on the branches not shared
Address, data, mask and enable into the macro  Loses :math:`-o` of setup. The worst, ``A_MEN``,
                                               has about 5.3 ns before the offset
Hold at the macro inputs, both corners         Gains :math:`-o`, so less hold delay is needed
Hold at the read registers, fast corner        Loses :math:`-o`. The data arrive 0.95 x 1.84 ns
                                               (CIR) to 0.95 x 1.89 ns (steering) after the
                                               macro's clock, the fast access with the early
                                               derate, against the 0.05 ns hold uncertainty and
                                               a hold time of -0.08 ns
=============================================  ===================================================

The window is therefore :math:`o \le 0` against the earliest read register and :math:`o \ge -1.0`
ns against the latest, at both corners and both clocks. The upper bound keeps the steering read at
least +0.36 ns at 150 MHz with the worst derate. The lower bound keeps the macro inputs over 4 ns of
setup, and OpenSTA on the Liberty gives the read registers +0.81 ns (CIR) and +0.85 ns (steering)
of hold at the fast corner at :math:`o = -1.0` ns, without wires. The derate on the clock branches
below the read gate's net, which the macro does not share, takes at most 10% of about 0.5 ns from
that, so the bound leaves at least +0.7 ns (*Design review*, section *Review of the SRAM clocks of
the grade*, S1 and S3). ``make targets`` holds every SRAM to this window (``sram_read_offset``), and
``make sram-window-check`` holds the targets' window to this one and shows it failing on a late, an
early and an unread SRAM. The late side of section *Clock budgets* (3% of the period after the
register mean) still holds.

The offset comes from the structure of the tree, not from tuning. The macro's buffer is fed from
the net that clocks the wrapper's read gate, and the read registers sit behind that gate and one or
two levels of the tree, so :math:`o` is about the gate's delay and those levels less the buffer's.
The cost is the setup of the macro inputs, of which several ns are spare, and it takes no cycle.

We placed and clocked head 374d409's netlist at 6.667 ns with this tree (``make flow-place flow-cts
grade-paths GRADE=150`` with 4 threads, commit 226da0c). The flow's clock report put the eight
macros -0.403 to -0.526 ns from their earliest read registers at the slow corner and -0.166 to
-0.222 ns at the fast corner, and 0.40 to 0.45 ns before the register mean. Against the same
netlist with the trial's tree (the same command at commit 374d409), in ns:

===============================  =============  =============
Group, placement parasitics      Trial's tree   Grade's tree
===============================  =============  =============
SRAM read, setup                 -0.206         +0.617
SRAM write, setup                +2.480         +3.898
SRAM write, hold                 -0.017         +0.088
SRAM read, hold                  +1.728         +1.558
Worst setup in ``func``          -0.206         +0.403
===============================  =============  =============

Search and angle latency of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline's cycle counts do not depend on the clock. Section *Angle latency* gives
:math:`2W + 824 + 17(6 - m)` cycles from slot 7's ``seg_end`` to the record, and the search takes
three cycles for each of its 256 grid points. The bounds stay in cycles
(``bench_angle_latency_cycles`` at most 1,200 and ``bench_unload_cycles`` at most 136 in both
configurations), so in time they shrink with the period:

=============================================================  ======  ========  ========
Figure                                                         Cycles  133 MHz   150 MHz
=============================================================  ======  ========  ========
Bound on the angle latency                                     1,200   9.02 us   8.00 us
Pipeline's worst case, :math:`W = 24`, :math:`m = 1`           957     7.19 us   6.38 us
Workload (:math:`m = 4`), bench of commit 8fa8c8b              906     6.81 us   6.04 us
Worst over the bench runs (threshold cases)                    1,024   7.70 us   6.83 us
Steering search, 256 points of 3 cycles                        768     5.77 us   5.12 us
Bound on the unload                                            136     1.02 us   0.91 us
=============================================================  ======  ========  ========

The bench figures were measured at 7.518 ns. The angle latency crosses no clock domain, so the
grade's bench must give the same cycles. The unload figure includes the bridge's return path, whose
15 cycles after the last write at 133 MHz are mostly ``hclk`` time and become about 17 at 150 MHz,
so we expect about 71 of the 136 cycles (estimate). The front end's 512-chip gap between segments is
136.4 cycles at 133 MHz and 153.8 at 150 MHz, so at 150 MHz the bound of 136 cycles is stricter
than the gap, and the unload's 54 cycles meet it with the same room as at 133 MHz.

A pipeline stage added for speed costs cycles by where it goes:

==============================================  ==================================  =======  =======
Where the stage goes                            Cost                                Latency  Latency
                                                                                    at       at
                                                                                    m = 1    m = 4
==============================================  ==================================  =======  =======
Search, phasor select                           None, if loaded from the next       957      906
                                                state of ``pair_pipe``
Search, products, rounding, squares             1 cycle in all                      958      907
Search, power sum                               1 cycle in all, with its add split  958      907
                                                over two cycles
Search, inside the beam sums                    Each step of the loop takes 2       Up to    Up to
                                                cycles, so a grid point takes up    1,725    1,674
                                                to 6
Drift corrector, CORDIC load or result          1 cycle for each CORDIC operation,  963      909
                                                :math:`7 - m` of them after slot 7
Drift corrector, inside the CORDIC iteration    16 cycles for each operation (33    1,053    954
                                                instead of 17)
Drift corrector, inside a step of the slope     9 cycles (two for each of its nine  966      915
product                                         steps)
==============================================  ==================================  =======  =======

The worst case is :math:`W = 24` and :math:`m = 1` (957 cycles), the workload :math:`m = 4`
(906 cycles). The beam sums add a pair of products in every cycle of a grid point, so a register
inside them breaks the step of three cycles, which the requirements fix. Only a change of structure,
such as two sums that take alternate grid points, could pipeline them. The power sum is no such
loop. It loads the square of I, adds that of Q in the next cycle and is idle in the third cycle of
the point, so its add can be split over two cycles for one cycle of latency in all. The peak compare
and the read issue act once a grid point and have three cycles to close. Every stage of the search
therefore stays out of the beam sums and costs one cycle, except a register on the phasor select,
which selects on the next state of ``pair_pipe`` and costs none (*Design review*, section *Review
of the plan of the 150 MHz grade*, G5).

The bound leaves 243 cycles over the pipeline's worst case at :math:`W = 24` (211 at
:math:`W = 40`), and 176 over the threshold cases. Those cases end their finder late, so phase A is
on their latency path as well, and a stage inside the CORDIC iteration adds 16 cycles to each of the
nine operations of a frame, 144 in all, up to 1,168 cycles. The condition under which the finder and
phase A are done when slot 7's unload ends grows from :math:`6W + 63 + 17m` to :math:`6W + 95 + 33m`
cycles (404 at :math:`W = 24`, :math:`m = 5`), still far below a front end segment of about
4,370 cycles. A stage in the finder costs latency only in frames that miss that condition. Stages
are planned against the 176 cycles of the threshold cases. The bench's worst case is now
``floor_stall`` at 1,052 cycles (148 under the bound), whose short last segment delays the finder,
and a stage inside the CORDIC iteration could put it at up to 1,196, so that reserve is kept for
last. A stage in the finder also moves every compare, and with it the cycle in which
``STATUS.floor_rejected`` is set (section *Floor rejection*, 2W + 22 + 6t), which the bench checks
exactly. Such a stage therefore changes that rule and the bench with it, and no planned fix of the
grade adds one.

The bridge at 150 MHz
~~~~~~~~~~~~~~~~~~~~~

``hclk`` stays at 20 ns, so one ``hclk`` cycle is 3.0 ``clk`` cycles at 150 MHz against 2.66 at
133 MHz. Each crossing takes two flops of the receiving clock, and the handshake counts as follows
(without a synchronizer's extra cycle on a metastable capture):

=======================================================  ===================  ===================
Step of a register access                                150 MHz              133 MHz
=======================================================  ===================  ===================
Request at the second ``clk`` flop, after the ``hclk``   1 to 2 ``clk``       1 to 2 ``clk``
edge that raised it                                      cycles, 6.7 to       cycles, 7.5 to
                                                         13.3 ns              15.0 ns
Transfer copy, register access and acknowledge           2 ``clk`` cycles     2 ``clk`` cycles
SRAM access in place of the register access              Up to 26 ``clk``     Up to 26 ``clk``
                                                         cycles for a free    cycles for a free
                                                         cycle, then 3        cycle, then 3
Acknowledge after the ``hclk`` edge that raised the      20.0 to 26.7 ns      22.6 to 30.1 ns
request
Acknowledge at the second ``hclk`` flop                  1 to 2 ``hclk``      1 to 2 ``hclk``
                                                         cycles, 3 to 6       cycles, 2.7 to 5.3
                                                         ``clk`` cycles       ``clk`` cycles
Wait states of a register access                         5 ``hclk`` cycles,   5 ``hclk`` cycles,
                                                         15 ``clk`` cycles    13.3 ``clk`` cycles
=======================================================  ===================  ===================

The acknowledge rises three ``clk`` edges after the edge that first captures the request. At 133 MHz
that lies between the next two ``hclk`` edges for every phase of the clocks. At 150 MHz three
``clk`` cycles equal one ``hclk`` cycle. The edge that first captures the request comes at least a
clock to output after the ``hclk`` edge that raised it, and the acknowledge follows three ``clk``
periods (20 ns) and a second clock to output later, so it always misses the next ``hclk`` edge. A
register access therefore takes 5 wait states in every phase, as at 133 MHz. A bench whose ``clk``
rounds to 6.666 ns ends three periods before 20 ns, and an access can then take 4 wait states (1 of
97 phases in a simulation of the bridge alone, *Design review*, section *Review of the plan of the
150 MHz grade*, G6). A check of the bench must accept 4 or 5 wait states. A whole handshake takes
about 6 to 10 ``hclk`` cycles.

The bridge rests on three assumptions. Only the last depends on the ratio, and the grade keeps it
with more room:

* The holding registers are stable for at least two cycles of the receiving clock before they are
  read, since they change with or before the request and are read after the synchronized request or
  acknowledge. This holds at any ratio. Their bound of one ``clk`` period (6.667 ns) is below two
  ``clk`` periods and far below the 20 ns of ``hclk``.
* The ``clk`` half commits a transfer in one cycle from its own copy, and an AHB access waits at
  most ``W + 2`` ``clk`` cycles for its SRAM. Both are counted in ``clk`` cycles.
* The ``hclk`` half accepts its first transfer at least two ``hclk`` periods (40 ns) after ``rst_n``
  rises, and the core must be out of reset by then, after at most four ``clk`` edges. This holds for
  any ``clk`` period under 10 ns, and at 150 MHz the core is out of reset after 26.7 ns (30.1 ns at
  133 MHz).

The bench's clocks make the ratio almost exact. With a half period of 3.3335 ns rounded to the
simulator's 1 ps, ``clk`` runs at 6.666 or 6.668 ns, so its phase against ``hclk`` moves by 2 to
4 ps an ``hclk`` cycle, and each crossing keeps its count in ``clk`` cycles for 1,700 to 3,300
``hclk`` cycles (33 to 67 us) at a time. At 133 MHz the phase moves by 4.96 ns every ``hclk`` cycle.
A bench check at 150 MHz therefore sees few phases of the crossings within a case, and it must find
the cycle of each crossing from what it observes rather than from a fixed count.

Hold in the grade
~~~~~~~~~~~~~~~~~

The period does not enter a hold check. Hold compares the data launched at a clock edge with the
capture at that same edge, and its uncertainty (0.05 ns) and derates are the same in both grades. On
1.2's layout every hold figure therefore holds at 6.667 ns as measured: +0.062 ns over the whole
design at the fast corner in both modes, +0.222 ns on the tap paths and +0.320 ns at the clock gate
enables. The crossings keep no hold check in either grade.

What changes hold in the grade is the new layout:

* Sizing for setup speeds up the short paths through the same cells.
* Useful skew moves a capturing clock later for setup and costs every path into that register the
  same amount of hold, which the record of each such fix must state.
* An SRAM clocked after its pin registers needs that much more hold delay at its inputs, where hold
  times reach 0.85 ns (1.02 ns at the steering data and mask pins) at the slow corner, which sets
  the repair there. The worst hold slack of our layouts has been at an SRAM input.
* A register added for a pipeline stage brings new short paths, and a new clock tree brings its own
  skew at the fast corner.

The flow repairs hold after the clock tree with the same margin as in 1.2.

Power at 150 MHz
~~~~~~~~~~~~~~~~

The bench plays its stimulus in ``clk`` cycles, so at 6.667 ns the workload's beats come in 15 of
16 cycles as at 7.518 ns (140.6 M beats/s, above the front end's 124.8 M beats/s). The activity per
cycle, and with it the energy per cycle, is the same in both grades, so the dynamic power on ``clk``
scales with the clock by 7.518 / 6.667 = 1.128. Leakage does not scale and is negligible. At the
typical corner the Liberty gives 99 nW for each CIR SRAM, 149 nW for each steering SRAM and at most
1.4 nW for any standard cell, so the 42,123 placed cells and eight SRAMs of 1.2 leak at most
0.06 mW. The ``hclk`` side does not scale either, and we take it at the 0.12 mW of the count in
section *Power and utilization*.

By the groups of the run record *New base of release 1.2* (whole run of commit 4361548, typical
corner, workload):

===================================  =========  =========  ========================
Group                                1.2 (mW)   150 MHz    Scaling
                                                (mW)
===================================  =========  =========  ========================
Tap bank, history, input             13.28      14.98      1.128
SRAM wrappers with macros            0.83       0.94       1.128
Frame control, registers, bridge     0.47       0.53       1.128
Record                               0.02       0.02       1.128
Unload                               0.01       0.01       1.128
Finder, drift corrector, search      0.16       0.18       1.128
Memory access, AHB, reset            0.33       0.36       1.128 but the ``hclk``
                                                           side's 0.12
Clock tree and gates (top)           4.91       5.54       1.128
Repair and port buffers (top)        0.57       0.64       1.128
Total                                20.57      23.2
===================================  =========  =========  ========================

Release 1.3's function added 0.01 mW (20.58 mW in the whole run of commit c4a54af). We expect
23.2 mW on the workload at 150 MHz, 3.8 mW (14%) under the goal of 27.0 mW. The changes for speed
take a part of that margin. Sizing that adds a third to the tap bank's combinational power (2.46 mW
in 1.2, 2.77 mW at 150 MHz) costs about 0.9 mW, and a pipeline stage in a gated unit costs almost
nothing, since its flops are clocked only while the unit works (the search's 451 flops drew 0.23 mW
in 1.1 behind a mostly closed gate). With those we expect about 24.1 mW. At the front end's own
rate, beats come in 83.2% of the cycles at 150 MHz, so the bank's data activity per cycle is lower
than in the workload and the workload's figure is the higher one. All figures of this subsection at
150 MHz are estimates. The grade's sign-off measures the power with the grade's bench at 6.667 ns.

Trial
~~~~~

The trial (run record *Trial of the 150 MHz grade*, commit 12da1d8) synthesized mainline's RTL at
6.667 ns, placed it on the released floorplan and built a first clock tree with the flow's repair,
and did the same at 7.518 ns for comparison. ``make grade-paths`` timed each layout under ``func``
with placement parasitics, setup at the slow corner and hold at the fast corner. The clock figures
are the flow's clock report, and the SRAM offsets against their read registers come from the
targets' sessions of commit ab15806 on the trial's clocked layouts. Nothing was routed, and no
sign-off check ran at 6.667 ns. The trial beside the plan, in ns:

=========================================  =============  ========  =========  =========
Figure                                     Plan, 150 MHz  Trial,    Trial,     Trial,
                                                          placed    tree       tree at
                                                                               7.518 ns
=========================================  =============  ========  =========  =========
Worst setup in ``func``                    -0.296         +0.140    -0.206     +0.416
Tap accumulate paths, setup                +0.154         +0.811    +0.710     +1.123
SRAM reads, setup                          +0.34          +0.140    -0.206     +0.416
SRAM writes, setup                         +5.3           +4.150    +2.480     +2.821
Clock gate enables, setup                  +0.443         +1.863    +0.898     +2.124
Record outputs, setup                      +1.5           +1.802    +1.635     +2.491
Hold, whole design                         +0.062         not       -0.027     +0.037
                                                          repaired
``clk`` skew at the registers              0.267 allowed  n/a       0.190      0.327 (of
                                                                               0.301)
``clk`` port registers off the mean        0.133 allowed  n/a       0.138      0.025
SRAM clock pins from the register mean     0.200 allowed  n/a       +0.143 to  +0.065 to
                                                                    +0.278     +0.326
SRAM clock pins after own read registers   0.190 allowed  n/a       +0.103 to  +0.108 to
                                                                    +0.381     +0.335
=========================================  =============  ========  =========  =========

The worst paths sit in other places than on 1.2's layout. After the tree the steering read of
``u_steer0`` fails by 0.206 ns and the search's beam sums by 0.028 ns, while the CORDIC (+0.084 ns)
and STATUS bit 6's event in the register file (+0.151 ns) are thin. The port groups, the clock gate
enables and the SRAM writes meet with room, and the writes' +2.480 ns show how much delay the hold
repair put in at the SRAM inputs. The hold misses of a few tens of picoseconds come from repair
under the flow's constraints, not from the grade.

The tap accumulate path has +0.710 ns after the tree, against the plan's +0.154 ns, and the two
figures are of different kinds. The plan's is 1.2's routed path on sign-off's extraction, moved to
6.667 ns. The trial's is a new netlist, and its placement parasitics estimate each wire from the pin
positions with an average resistance and capacitance per layer, without detours, vias or coupling.
Most of the difference is the netlist. Between its two periods the trial lost 0.413 ns on this
path, not 0.851 ns, because synthesis and repair at 6.667 ns built a faster adder and clamp. The
rest is the parasitics. At 7.518 ns the trial reads +1.123 ns where 1.2's routed layout signed off
+1.005 ns, so routing can take about 0.12 ns off a placed figure of this path. We therefore expect
about +0.6 ns on the tap path at sign-off, an estimate until the grade is routed, and the target
(not negative at both corners) and the aim of +0.15 ns stay. On the whole design the comparison
goes the other way (+0.416 ns in the trial, +0.485 ns at release 1.3's sign-off), so a placed
figure lies within about 0.1 ns of the routed one in either direction, and a group with less than
that is thin.

The first tree missed the SRAM clock budgets at both periods. At 6.667 ns seven of the eight SRAMs
were clocked more than 0.190 ns after their earliest read register at the slow corner, the worst
``u_cir2`` (+0.381 ns) and ``u_steer0`` (+0.352 ns), and ``sram_read_offset`` fails on that layout.
The clock of ``u_steer0`` came from a leaf 445 um away with a 0.43 ns slew, which also stretched its
access to 5.81 ns with the derate. The whole run of mainline's own layout at 133 MHz failed for the
same cause: four SRAMs joined leaves 273 to 964 um away, and eight clock pins exceeded the 150 ps
slew limit at the typical corner (run record *Whole run of mainline at 133 MHz*). The fix below
serves both grades.

The planned fixes, with their cost in cycles against the three cycles per grid point and the bound
of 1,200 cycles:

* SRAM read, -0.206 ns. Every SRAM hangs on a ``sg13g2_buf_16`` beside its pin registers, as in
  1.2, with its clock pin at most 0.190 ns after its own read registers and a clock slew near
  0.1 ns, which gives the steering read +0.2 to +0.3 ns on the Liberty. The read registers stay at
  the macro pins. Useful skew on the read registers' gate (``u_read_gate``) is the reserve: a delay
  of d costs d of the read path's 1.73 ns of hold and d of setup after the read registers, whose
  worst path, the CORDIC load from the CIR data, has +0.275 ns. No cycle.
* Steering search, -0.028 ns. A ``rounding`` register loaded from the frame's copy of the shift and
  operand registers loaded from the pair select's next value start the sums and the multiplies at a
  register, at no cycle. The reserve is a stage between the partial products and their sums,
  outside the beam sums, for one cycle (781 in the search, 958 in the angle latency).
* CORDIC, +0.084 ns. The operand select is decoded from the next state into a register beside the
  state, at no cycle, and the ``or2_2`` that drives 70 fF is sized. The reserve is a load cycle of
  its own, 18 cycles an operation, which adds :math:`7 - m` cycles to phase B (964 at
  :math:`m = 1` with the search's stage) and :math:`m + 2` to phase A, whose end must then come
  :math:`6W + 65 + 18m` cycles after slot :math:`L`'s ``seg_end``.
* Register file, +0.151 ns. The tap power is compared with the threshold shifted right by
  ``post_noise_log2 + 4``, which is exact for integers. The shifted copy is loaded at the
  threshold's last step from that step's sum, since the first tap after the noise taps can be
  compared in the next cycle. That puts the shift on the threshold's own adder path, and the driver
  into ``u_regs`` is sized. No cycle, and bit 6 is set in the same cycle as before.
* Clock gate enables, memory access and the bridge meet, each through one weak driver (an
  ``inv_1`` with 90 fF, an ``a22oi_1`` and a ``nand4_1`` at about 1 ns of slew). They are sized if
  routing takes their margin.

No planned fix reaches the SRAM macros' own access time. With the derate it takes 5.41 ns (256x32)
to 5.81 ns (256x48 on the trial's slow clock edge) of the 6.13 ns that the period leaves after the
uncertainty and the read register's setup. If the clock placement and the skew on the read
registers fall short after routing, the read of the 256x48 macros at the slow corner stays the limit
of the grade, and only a macro with a faster access would lift it.

The fixes as made differ from this list in two points (run record *Fixes of the 150 MHz grade*).
The SRAMs are clocked ahead of their read registers on purpose rather than at most 0.190 ns after
them (section *SRAM clocks of the grade*), which took the reads from -0.206 to +0.617 ns after the
tree, and the search keeps its rounding register but not its operand registers (section *Steering
search*). The macros' access time stays the grade's limit in principle, and the early clock
leaves the reads at least +0.561 ns on the released layout (section *Release 1.4*).

Summary of the grade's budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slacks are at the slow corner for setup and at the fast corner for hold, in ns. Measured figures are
those of 1.2's layout at 7.518 ns. Derived figures are the same layout at 6.667 ns. Estimates rest
on the Liberty, on counts, on the trial or on figures of 1.2 that the grade's layout will change.

=============================================  =============  ==============  ===================
Budget                                         133 MHz, 1.2   150 MHz         Kind at 150 MHz
=============================================  =============  ==============  ===================
Worst setup in ``func``                        +0.555         -0.296          Derived
Tap accumulate paths, setup slow and fast      +1.005,        +0.154,         Derived, about +0.6
                                               +4.739         +3.888          from the trial
Tap accumulate paths, hold slow and fast       +0.583,        +0.583,         Unchanged
                                               +0.222         +0.222
Clock gate enables, setup and hold             +1.294,        +0.443,         Derived, unchanged
                                               +0.320         +0.320
Hold, whole design, both modes                 +0.062         +0.062          Unchanged
Record outputs, time inside the block          3.493          2.642, 2.356    Budget, less the
                                                              less the clock  clock terms
                                                              terms
Steering SRAM reads                            +1.19          +0.34 (+0.17    Estimate at the
                                                              at worst)       read budget
CIR SRAM reads                                 +1.33          +0.48 (+0.31    Estimate at the
                                                              at worst)       read budget
SRAM write and enable setup                    over +6.4      about +5.3      Estimate, after
                                                                              hold repair
SRAM clock pins from the register mean         +0.189 of      0.200 allowed   Budget
                                               0.226
SRAM clock pins after own read registers       not read       0.190 allowed   Budget of the grade
``clk`` skew at the registers                  0.213 of       0.267 allowed   Budget
                                               0.301
Angle latency, worst case of the pipeline      957 cycles,    957 cycles,     Cycles derived,
                                               7.19 us        6.38 us         bound 1,200 cycles
Power on the workload                          20.57 mW       23.2 mW         Estimate, goal 27.0
=============================================  =============  ==============  ===================

The 133 MHz SRAM figures are estimates of the same kind. The grade's own sign-off runs, after the
changes for speed, replace these figures and the trial's.

Release 1.4
-----------

Release 1.4 is the grade's base layout. It keeps the outline, SRAM placement and orientation, pins
and pin order, scan chains, power grid, clock gates and spare cells of release 1.2, and takes
release 1.3's function with the RTL changes of the units' sections for the grade (search, drift
corrector and CORDIC, first-path finder), none of which moves a cycle. Synthesis and layout run at
6.667 ns, the SRAMs are clocked as section *SRAM clocks of the grade* plans, and the layout's
repair holds every pin to 0.6 ns of transition (section *Routed layout*). The one layout is signed
off twice, by ``signoff/lory_aoa_150.toml`` at 150 MHz and by ``signoff/lory_aoa.toml`` at
133 MHz, and ``make targets`` holds it to our budgets at both clocks.

The recorded figures and the hand-off views come from the layout of commit 3d893b9 (run record
*New base of release 1.4*), which the release run of commit e8910ad rebuilt (run record *Release
1.4*). Beside the plan of the grade, at 150 MHz:

=============================================  =============  ==============================
Figure                                         Plan           Release 1.4
=============================================  =============  ==============================
Worst setup in ``func``, slow corner           -0.296         +0.213 (search, products)
Tap accumulate paths, setup slow and fast      +0.154,        +0.607, +4.098
                                               +3.888
Tap accumulate paths, hold slow and fast       +0.583,        +0.621, +0.222
                                               +0.222
Steering and CIR SRAM reads, setup             +0.34, +0.48   +0.561 at worst (``u_cir5``)
SRAM write and enable setup                    about +5.3     +4.432 at worst
Clock gate enables, setup and hold             +0.443,        +1.472, +0.300
                                               +0.320
Hold, whole design                             +0.062         +0.047 (an SRAM address pin)
``clk`` skew at the registers, slow            0.267 allowed  0.187
SRAM clock pins from own read registers        within -1.0    -0.478 to -0.370 (slow),
                                               to 0.0         -0.190 to -0.155 (fast)
Power on the workload, typical corner          23.2 (est.)    23.00 mW (goal 27.0)
=============================================  =============  ==============================

Slacks are in ns. The per-unit worst paths after routing are in run record *Release 1.4*, from
``make grade-paths-routed`` on sign-off's parasitics. At 133 MHz every setup figure of ``clk`` is
0.851 ns larger (+1.064 ns in ``func``), hold is the same, and the power on the workload is
20.61 mW.


Release 1.5
-----------

Release 1.5 keeps release 1.4's layout, so the figures above stand except those of shift mode.
Shift mode times ``scan_en`` (section *Modes and clock gates*), the bench has the cases gap_taken
and gap_overrun (section *Bench runs*) and writes only the steering points that change between
cases (section *Bench time*), the clock gate checks assert that no reader takes read data in the
gap after a cut read (section *Modes and clock gates*), and ``make final-equiv`` proves the routed
netlist equal to the RTL (section *Equivalence*). The hand-off views are those of 1.4 but for the
``shift`` SDCs of both grades.

==========================================  ====================  ====================
Figure                                      Release 1.4           Release 1.5
==========================================  ====================  ====================
Setup in ``shift``, slow, 150 / 133 MHz     +2.525 / +3.376 ns    +2.021 / +2.872 ns
Endpoints of ``scan_en`` in ``shift``       0                     5,163
Hold of ``scan_en``, fast corner            not timed             +0.199 ns
Bench wall time, 150 / 133 MHz              32.9 / 31.4 s         28.8 / 30.8 s
==========================================  ====================  ====================

The shift figures are from run record *Shift mode with scan_en timed*, the wall times from the
release runs of 1.4 and 1.5 (run records *Release 1.4* and *Release 1.5*).

Release 1.6
-----------

Release 1.6 keeps release 1.5's RTL, constraints, bench and mainline's layout, whose final DEF and
hand-off views are 1.5's byte for byte. It adds the derivative layout of section *Derivative
layout with the north-west notch*, built from the same synthesized netlist by ``make LAYOUT=nw``,
with its own sign-off configurations (``signoff/lory_aoa_nw.toml`` at 133 MHz and
``signoff/lory_aoa_nw_150.toml`` at 150 MHz), its own hand-off views (``lory_aoa_nw*``), and the
same targets (section *Targets that sign-off does not measure*) with the north-west quarter as its
notch. ``make signoff`` builds both layouts and judges them under all four configurations.

The derivative's figures beside mainline's, from the derivative's whole runs with the record and
its targets (run record *Derivative layout*) and from mainline's release 1.5 (run record *Release
1.5*). Setup is at the slow corner and hold at the fast corner.

==========================================  ====================  ====================
Figure                                      Mainline              Derivative
==========================================  ====================  ====================
Setup in ``func``, 150 / 133 MHz            +0.213 / +1.064 ns    +0.522 / +1.373 ns
Setup in ``shift``, 150 / 133 MHz           +2.021 / +2.872 ns    +1.812 / +2.663 ns
Hold, both modes and clocks                 +0.047 ns             +0.032 ns
``clk`` mean latency, slow corner           1.570 ns              1.763 ns
``clk`` skew, slow corner                   0.187 ns              0.209 ns
Clock slew at the register pins, typical    63.9 ps               68.0 ps
Utilization over the L, start / routed      54.7% / 58.19%        54.7% / 58.16%
Power on the workload, 150 / 133 MHz        23.00 / 20.61 mW      23.06 / 20.66 mW
Static IR drop, 150 / 133 MHz               0.067% / 0.060%       0.046% / 0.041%
==========================================  ====================  ====================

The derivative's worst setup path is mainline's, in the search's products, with 0.31 ns more in
hand, and its longer clock trunk costs 0.19 ns of mean latency inside the 2.25 ns budget. The
release run of both layouts is run record *Release 1.6*.

Release 1.7
-----------

Release 1.7 keeps release 1.6's two layouts, mainline's and the north-west derivative's, whose
synthesized netlist, final DEFs and hand-off views are 1.6's, and adds the cost-down chip of
section *Cost-down derivative with 512-word CIR memories*. The chip has its own RTL (the define
``LORY_CIR512``), netlist, layout (``make LAYOUT=cir512``, hooks in ``flow/cir512``), sign-off
configurations (``signoff/lory_aoa_cir512.toml`` at 133 MHz and ``signoff/lory_aoa_cir512_150.toml``
at 150 MHz) and hand-off views (``lory_aoa_cir512*``). ``make signoff`` builds the three layouts and
judges them under six configurations.

The chip's figures beside mainline's, from the chip's whole runs (run record *Routed layout of
the cost-down chip*) and mainline's release 1.5 (run record *Release 1.5*). Setup is at the slow
corner and hold at the fast corner.

==========================================  ====================  ====================
Figure                                      Mainline              Cost-down chip
==========================================  ====================  ====================
Setup in ``func``, 150 / 133 MHz            +0.213 / +1.064 ns    +0.498 / +1.349 ns
Setup in ``shift``, 150 / 133 MHz           +2.021 / +2.872 ns    +1.915 / +2.766 ns
Hold, both modes and clocks                 +0.047 ns             +0.074 ns
Worst SRAM read, slow, 150 MHz              +0.561 ns             +0.498 ns (``u_steer1``)
``clk`` mean latency, slow corner           1.570 ns              1.579 ns
Clock slew at the register pins, typical    63.9 ps               58.7 ps
Power on the workload, 150 / 133 MHz        23.00 / 20.61 mW      22.40 / 20.08 mW
Static IR drop, 150 / 133 MHz               0.067% / 0.060%       0.040% / 0.036%
Logic cells, standard-cell area routed      33,922, 691,410 um2   33,361, 661,064 um2
Die area                                    2,589,221 um2         2,423,356 um2
Utilization over the L, start / routed      54.7% / 58.19%        54.2% / 57.33%
Angle latency, unload, 150 MHz              906, 71 cycles        906, 71 cycles
==========================================  ====================  ====================

The chip's worst setup path is a steering read, and every 512-word read has more in hand, so the
early macro clocks close the longer access with room. Its die is 6.4% smaller than mainline's.
