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

Conventions
-----------

* ``W`` is the parameter ``WINDOW_TAPS``, the number of taps in a window (24 to 40, planned 32).
  There are ``W + 1`` physical taps.
* Numbers are two's complement unless called unsigned. :math:`\lfloor\cdot\rfloor` is the floor,
  ``>>>`` an arithmetic shift right (a floor division by a power of two).
* :math:`\mathrm{sat}_n(v)` clamps ``v`` to :math:`[-2^{n-1}, 2^{n-1}-1]`.
* Angles are 16-bit binary angles, 65536 to the full turn.
* A beat is a ``clk`` cycle with ``rx_valid = 1``. Markers and signs are looked at only on beats.

Units
-----

===============  ======================  ======================================================
Instance         Module                  Function
===============  ======================  ======================================================
``u_input``      ``lory_input_stage``    Pin registers for beats, signs and markers
``u_history``    ``lory_sign_history``   Pulse weights, head delay, weight pairs per depth
``u_bank``       ``lory_tap_bank``       ``W + 1`` taps, sample copies, read mux, bank gate
``u_tap[j]``     ``lory_tap``            Pre-sum and 22-bit I and Q accumulators of one tap
``u_unload``     ``lory_unload``         Shift search, rounding, CIR writes
``u_frame``      ``lory_frame_control``  Segments, slots, schedule, gap counter, shift table
``u_mem``        ``lory_memory_access``  Arbitration of the eight SRAM ports
``u_finder``     ``lory_first_path``     Power, noise estimate, threshold, first tap
``u_drift``      ``lory_drift``          Phases, interpolation, rotations, six phasors
``u_cordic``     ``lory_cordic``         Iterative CORDIC, both modes, inside ``u_drift``
``u_search``     ``lory_steering``       256-point steering search
``u_record``     ``lory_record``         Output register, valid/ready, drop rule
``u_regs``       ``lory_registers``      Register file
``u_ahb``        ``lory_ahb_slave``      AHB-Lite protocol, decode, ``hclk`` half of the bridge
``u_bridge``     ``lory_bridge_core``    ``clk`` half of the bridge
``u_cir0`` to 5  ``lory_sram_256x32``    Wrapper of ``RM_IHPSG13_1P_256x32_c2_bm_bist``
``u_steer0``, 1  ``lory_sram_256x48``    Wrapper of ``RM_IHPSG13_1P_256x48_c2_bm_bist``
===============  ======================  ======================================================

The shared leaf modules are ``lory_sync`` (two flops, parameter ``WIDTH``), ``lory_reset_sync``
and ``lory_clock_gate`` (around ``sg13g2_slgcp_1``). The SRAM wrappers sit in ``lory_aoa`` itself,
and each holds its macro as ``u_macro``.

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
:math:`h + d + 1 \le 31 + 20 + 1 = 52` pulses behind the newest, which sets the depth of the sign
history.

Window tap ``k`` (0 to ``W - 1``) is physical tap :math:`(o \mathrm{\ mod\ } 2) + k` and has the lag
:math:`o + k`. Odd and even offsets thus use one variable head delay and fixed tap wiring.

Tap accumulators
~~~~~~~~~~~~~~~~

Each physical tap has a 22-bit I and a 22-bit Q accumulator:

.. math::

   acc_j(0) = c_j(0), \qquad acc_j(b) = \mathrm{sat}_{22}\big(acc_j(b-1) + c_j(b)\big)
   \quad \text{for the later beats up to the } \texttt{seg\_end} \text{ beat}

A segment is *saturated* when any clamp happens on any of the ``W + 1`` physical taps, I or Q,
the tap outside the window included. A nominal segment of 4,096 beats reaches at most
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

The unload makes two passes over the window through a pipelined ``(W + 1):1`` read mux, one tap a
cycle. The first pass finds ``s`` and the second rounds and writes. An unload that has started
always completes.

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
* The frame parity ``P`` is 0 for the first frame after reset and toggles at each later frame
  start, also when the schedule or antenna check then fails the frame.

The gap counter measures the idle time between frames in ``clk`` cycles, whether or not beats
arrive. It is cleared by reset and by each beat that carries ``seg_start`` or ``seg_end``, is held
at 0 while an accepted segment is open, and saturates at 65535. At a ``seg_start`` beat it holds the
number of ``clk`` cycles strictly between the previous marker beat and this one at the pins, and
``gap_expired`` is ``count > FRAME_GAP``. After reset the count starts when the core leaves reset.
A frame cut by a reset is therefore not resumed, and segments are dropped until the first gap.

Frame control has three states. WAIT drops segments until a gap. IN_FRAME holds the next slot
``n`` and whether a segment is open. COMPLETE follows the ``seg_end`` of slot 7 and also waits for
a gap. A beat with ``seg_start = 1`` is handled by the first rule that applies:

#. ``CTRL.enable = 0``: the segment is dropped and control goes to WAIT.
#. ``gap_expired``: a frame in IN_FRAME is abandoned, and a new frame starts at slot 0 (snapshot,
   parity toggle, schedule check, antenna check).
#. IN_FRAME with a segment open: marker error.
#. IN_FRAME: the segment takes slot ``n`` (1 to 7).
#. COMPLETE: marker error (a ninth segment). Control stays in COMPLETE.
#. WAIT: the segment is dropped without status.

A segment taken in rules 2 or 4 must carry ``seg_antenna = schedule[n]``. A ``seg_end`` beat closes
the open segment, and slot 7's ``seg_end`` moves control to COMPLETE. ``seg_start`` and ``seg_end``
on one beat make a one-beat segment. Beats outside an accepted segment are ignored.

A frame *fails* on a marker error in IN_FRAME, an antenna mismatch, an invalid schedule or an
overrun. A failed frame gives no record, its post-processing is not started or is stopped, and
control goes to WAIT. The segment that caused the failure is dropped. An open segment of the failed
frame is closed without an unload. A ninth segment in COMPLETE leaves the completed frame and its
record alone. The status bit and the outcome of each error are listed in the interface
specification, section *Segment errors*.

Post-processing triggers
~~~~~~~~~~~~~~~~~~~~~~~~

Let ``L`` be the last non-reference slot (6, or 5 when ``m = 6``).

#. The finder starts when slot ``L`` has been unloaded.
#. Drift phase A starts when the finder is done and slot ``m`` has been unloaded.
#. Drift phase B starts when phase A is done and slot 7 has been unloaded.
#. The steering search starts when phase B is done, and the record follows it.

``post_busy`` is high from the finder's start until the record is handed to ``u_record``.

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

The first path ``f`` is the lowest tap ``t`` in ``N`` to ``W - 1`` for which

.. math::

   P_t \cdot 2^{4 + noise\_log2} > NOISE \cdot scale

with ``scale = DETECT[7:0]`` (unsigned, 4 fraction bits), compared at 45 bits. Then
``no_path = 0``. When no tap passes, ``f`` is the tap in ``N`` to ``W - 1`` with the largest
:math:`P_t`, the lowest on ties, and ``no_path = 1``. Taps below ``N`` are never the first path.
The front end sets ``seg_offset`` so that the expected first path sits at window tap 8 or later.

Two 16-bit squarers serve one antenna a cycle.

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

The products fit 35 bits signed. The corrected phasor of antenna ``a`` is

.. math::

   p_a = \mathrm{Rotation}\big(\mathrm{aligned\ word\ of\ } a \mathrm{\ at\ tap\ } f,\
   -\varphi_{\sigma(a)} \mathrm{\ mod\ } 65536\big)

The reference antenna uses slot 0 with :math:`\varphi_0 = 0` and still passes through the
rotation, so all six phasors carry the same CORDIC gain. Phase A takes :math:`\theta_0`,
:math:`\theta_1` and the antennas in slots 0 to ``m - 1``. Phase B takes :math:`\theta_2` and the
antennas in slots ``m + 1`` to 6.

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
which is the 512-chip gap between segments. The bench reports ``FIGURE unload_cycles``, counted
from the cycle in which the ``seg_end`` beat is on the pins to the cycle in which the last write
is issued to the wrapper, worst over the run.

=========================================================================  =======  ======  ======
Step                                                                       Cycles   W = 32  W = 40
=========================================================================  =======  ======  ======
Pin register, pre-sum, last accumulate                                     3        3       3
First pass: mux pipeline 3, one tap a cycle, decision 1                    W + 4    36      44
Second pass: mux pipeline 3, rounding 1, write request 1, one tap a cycle  W + 5    37      45
Total against 136                                                          2W + 12  76      92
=========================================================================  =======  ======  ======

Angle latency
~~~~~~~~~~~~~

The record must follow within 1,200 cycles of the last segment. The bench reports
``FIGURE angle_latency_cycles``, counted from the cycle in which slot 7's ``seg_end`` beat is on
the pins to the cycle in which ``aoa_valid`` rises for that frame. One CORDIC operation takes 21
cycles (SRAM read 3, pre-rotation 1, 16 iterations, result 1).

=========================================  =======  ======  ======
Step after slot 7's ``seg_end``            Budget   W = 32  W = 40
=========================================  =======  ======  ======
Unload of slot 7                           2W + 12  76      92
Phase B, vectoring of :math:`\theta_2`     24       24      24
Phase B, phases of slots ``m + 1`` to 6    12       12      12
Phase B, up to five rotations (``m = 1``)  105      105     105
Steering search, 768 cycles and pipeline   780      780     780
Record load and ``aoa_valid``              4        4       4
Total against 1,200                                 1,001   1,017
=========================================  =======  ======  ======

The finder (about ``6W + 20`` cycles) and phase A (two vectorings and up to six rotations, about
180 cycles) run while slot 7 accumulates. The budget assumes they are done when slot 7's unload
ends, which holds when slot 7 and the gap before it last 500 cycles or more. The front end's
segments of 4,096 beats last about 4,370 cycles. The latency figure is taken from the workload run.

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

* ``rst_n`` is asynchronous at the pin. ``lory_reset_sync`` on ``clk`` turns it into
  ``rst_early_n`` (two synchronizer flops without reset, so assertion is synchronous too) and
  ``rst_core_n`` (one more flop). ``rst_early_n`` clears the SRAM wrappers' enable pin registers
  synchronously. ``rst_core_n``, asserted one cycle later, is the asynchronous reset of the rest
  of the ``clk`` domain. An SRAM access therefore never starts with a half-reset address or data.
* ``clk`` must run for 3 cycles with ``rst_n`` low. The minimum ``rst_n`` pulse is 4 ``hclk``
  cycles, so the ``hclk`` half always sees a core reset.
* ``hresetn`` is released synchronously to ``hclk`` by the system. The AHB slave takes it directly
  on the asynchronous reset of its flops, and it is timed as an ``hclk`` input with the AHB
  budget, so the slave answers in the first cycle after release.
* Each half of the bridge takes the other domain's reset through ``lory_reset_sync`` on its own
  clock, assertion and release both synchronous. Only the request and acknowledge flops of that
  half are reset by it. The ``hclk`` half takes ``rst_n`` itself, so it releases after the core.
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
two cycles of the receiving clock. One handshake takes about 6 to 10 ``hclk`` cycles.

Modes and clock gates
~~~~~~~~~~~~~~~~~~~~~

The mode ``func`` holds ``scan_mode`` and ``scan_en`` at 0 by case analysis, and ``shift`` holds
both at 1 and clocks ``clk`` and ``hclk`` at 25 MHz. The clock gates are ``lory_clock_gate``
instances with their test enable on ``scan_en``, so all flops shift in ``shift``. The gates and
their enables follow the utilization of each unit:

============  ==========================================================================
Gated branch  Enable
============  ==========================================================================
``u_bank``    Beat of an accepted segment at the accumulate stage, or the unload running
``u_unload``  Unload running
``u_finder``  Finder running
``u_drift``   Phase A or phase B running
``u_search``  Search running, and the cycle that hands the record over
============  ==========================================================================

A gated branch holds its values while idle, which is how the bank holds the window for the unload
and how the six corrected phasors wait for the search. We gate each post-processing unit while it
runs rather than from the finder's start to the record, because the wait for slot 7 would
otherwise clock them for about 12% of the frame.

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

The reference antenna has three visits a frame, so a parity half holds at most 3 x 40 = 120 words
and two frames fit in 256. The post-processing of one frame reads its half while the next frame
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

Area estimate
~~~~~~~~~~~~~

The figures below are the plan's estimates at ``W = 32`` and come from no synthesis run. The
first synthesis replaces them, with a count by unit at 24, 32 and 40 taps, and the outline is then
derived again from the same formulas.

=============================  ================  ====================  ===============
Unit                           Cells (estimate)  Registers (estimate)  First synthesis
=============================  ================  ====================  ===============
Bank, history, input stage     16,000            2,542                 to be measured
Unload                         2,900             150                   to be measured
SRAM interfaces and tie cells  1,800             662                   to be measured
First-path finder              2,500             150                   to be measured
Drift corrector                2,000             330                   to be measured
Steering search                7,000             250                   to be measured
Control, registers, bridge     2,000             500                   to be measured
Total                          34,000            4,584                 to be measured
Cell area after scan           0.58 mm2                                to be measured
=============================  ================  ====================  ===============

Nearly all registers are scan flops (``sg13g2_sdfrbp_1``, 69 um2). The register column is the count
of the power section. It is about 300 above the 4,300 that the cell area assumed, which adds about
0.02 mm2 and is within the estimate's accuracy. The cell total is above the 32,000 cells of the
requirement, so ``WINDOW_TAPS`` will likely settle below 32 after the first synthesis. The SRAM area is exact from the macros' LEF:

.. math::

   A_{mem} = 6 \times 416.64 \times 118.78 + 2 \times 596.48 \times 118.78
   = 0.4386\ \mathrm{mm^2}

Outline
~~~~~~~

The outline is an L, a bounding box of 1.4 to 1 with its north-east quarter notched for the
receive front end's digital block. At the starting utilization of 54%, counting cells and macros:

.. math::

   A_L = \frac{A_{cell} + A_{mem}}{0.54} = \frac{0.58 + 0.4386}{0.54} = 1.886\ \mathrm{mm^2},
   \qquad A_{box} = \frac{A_L}{0.75} = 2.515\ \mathrm{mm^2}

.. math::

   H = \sqrt{A_{box}/1.4} = 1{,}340\ \mathrm{\mu m}, \qquad B = 1.4\,H = 1{,}876\ \mathrm{\mu m}

Snapped to the 0.48 um site and the 3.78 um row, with an even number of each so that the notch
falls on the grid, the box is 1,879.68 x 1,345.68 um (3,916 sites by 356 rows) and the notch is
939.84 x 672.84 um. The L then holds 1.897 mm2 and the start is 53.7%. The die is the bounding
box, and the notch spans x from 939.84 to 1,879.68 um and y from 672.84 to 1,345.68 um.

The macros with a 40 um channel and 20 um halos take about 0.72 mm2
(6 x 456.64 x 178.78 + 2 x 636.48 x 178.78 um2). That leaves 1.18 mm2 for 0.58 mm2 of cells, a
placement density near 49%.

Floorplan
---------

The notch carries a placement blockage, routing blockages on every layer up to TopMetal1, no grid
and no pins. SRAM signal pins lie on one long edge on Metal2, and their supply pins are Metal4
stripes across the macro. Each SRAM keeps a 40 um channel on its pin side and a 20 um halo
elsewhere, and channels between macros carry soft blockages.

======================  =================  ====  =====  ==========================================
Macro                   Lower-left (um)    Turn  Pins   Place
======================  =================  ====  =====  ==========================================
``u_cir0``, ``u_cir1``  (0, 1226.90),      R0    south  North edge of the west wing, side by side
                        (436.64, 1226.90)
``u_cir2``, ``u_cir3``  (0, 770.26),       R90   east   West edge, stacked, west pins between them
                        (0, 178.78)
``u_cir4``              (1760.90, 178.78)  R270  west   East edge, above ``u_steer1``'s channel
``u_cir5``              (1294.26, 554.06)  R0    south  Under the notch, 50 um clear of ``u_cir4``
``u_steer0``            (0, 0)             MX    north  South-west corner
``u_steer1``            (1283.20, 0)       MX    north  South-east corner
======================  =================  ====  =====  ==========================================

The eight macros are 3,693 um wide together, against 3,760 um of horizontal edge, so three CIR
SRAMs stand rotated on the vertical edges. A rotated SRAM has its Metal2 pins on a vertical edge,
reached on Metal3, and its Metal4 supply stripes run horizontally.

* The bank sits around the notch's inner corner, next to the beat, sign and marker pins.
* The unload sits on the bank's south-west side. Its write bus is registered again at each CIR
  SRAM.
* The finder, drift corrector, steering search, registers and bridge sit in the south centre,
  between the steering SRAMs and next to the AHB and record pins.

If pin access or the grid fails on a rotated SRAM at the first floorplan, the fallback has no
rotated macro. ``u_cir2`` and ``u_cir3`` form a second row in the west wing, R0 with pins south,
60 um below ``u_cir0`` and ``u_cir1``. ``u_cir4`` moves beside ``u_cir5`` under the notch's south
edge (two macros and the 50 um gap take 883 um of its 940 um), and the beat, sign and marker pins
then use only the notch's west edge.

Pin sides
~~~~~~~~~

=====================================================  ====  =======================================
Ports                                                  Pins  Edge
=====================================================  ====  =======================================
Beats, signs, markers                                  78    Both inner edges of the notch, within
                                                             about 250 um of its corner
AHB (``ahb_*``)                                        98    South, between the steering SRAMs
Angle record (``aoa_*``)                               66    South, between the steering SRAMs
``clk``, ``rst_n``, ``hclk``, ``hresetn``, scan ports  24    West, between ``u_cir2`` and ``u_cir3``
=====================================================  ====  =======================================

Pins on horizontal edges are on Metal2 and on vertical edges on Metal3. The 164 south pins share
687 um between the steering SRAMs, and the 78 notch pins about 500 um.

Power grid and IR drop
----------------------

TopMetal2 belongs to the chip, whose straps cross ours and feed the block at an assumed 150 um
pitch. Our supply pins are the TopMetal1 straps, and ``VDDARRAY!`` of each SRAM is tied to
``VDD``. The grid has three layers:

* Metal1 rails, 0.44 um, on every row.
* TopMetal1 vertical straps, 2.2 um wide, a VDD and VSS pair every 75.6 um. The pitch is below the
  118.78 um width of a rotated SRAM, so each rotated SRAM gets a VDD and a VSS strap across its
  horizontal Metal4 stripes.
* Metal5 horizontal straps, 2.0 um wide, a pair every 151.2 um over cells to mesh the TopMetal1
  straps, and every 30 um over upright SRAMs to cross their vertical Metal4 stripes.

Static IR drop must stay within 3% per rail at the signed-off workload. The chip's grid and ours
add, so the 3% is our share. At the slow corner it is 32.4 mV, which we split as follows.

=================================================  ======  ========
Part                                               Share   Estimate
=================================================  ======  ========
TopMetal2 feed vias and TopMetal1 straps           8 mV    0.25 mV
Via stacks from the rails and the SRAM macro grid  10 mV   0.2 mV
Metal1 rails                                       10 mV   0.03 mV
Margin                                             4.4 mV
=================================================  ======  ========

The estimates use the power budget scaled to 1.08 V (about 22 mA for the block), the bank's
density of about 28 mA/mm2, and the via resistances of the technology LEF. A rail segment between
two straps 75.6 um apart, fed at both ends, drops :math:`i r L^2 / 8` with :math:`i` = 0.11 uA/um
and :math:`r` = 0.31 ohm/um. The grid's density is therefore set by the SRAM connections and the
via count rather than by IR drop. The figures are estimates, to be measured at sign-off.

Clock tree
----------

* ``clk`` enters on the west edge and gets a trunk to the bank's centre near the notch's inner
  corner. The bank gate sits at the end of the trunk, with about 2,400 sinks below it.
* The other gates sit at their units in the south centre. Control, the register file and the SRAM
  pin registers are on the ungated tree, and the SRAM clock pins hang on the same tree as their
  pin registers.
* ``hclk`` enters on the west edge and runs to the AHB slave in the south centre, about 90 sinks.
* Clusters hold at most 8 sinks, because the fanout limit of 8 binds the tree too.
* Registers at the ports must see the clock near its mean arrival, which the port budgets assume.
* Insertion delay and skew are to be measured after clock tree synthesis.

Scan
----

* Flops are swapped to scan flops after the floorplan and stitched by placement after the first
  global placement. ``scan_out`` is tied to 0 in the RTL until then.
* Chains 0 to 7 run on ``clk`` and are balanced within 5% (about 560 flops each). Chain 8 runs on
  ``hclk`` (about 90 flops).
* No chain crosses a clock domain or ends on a synchronizer's first stage.
* ``scan_en`` enables shift and the clock gates' test enable, and gets a buffer tree.
* ``scan_mode`` bypasses the reset synchronizers, so the tester drives the resets directly and
  holds them high during shift.
* At 25 MHz a chain of 560 flops shifts in 22.4 us.

Power and utilization
---------------------

We follow *Power estimation of pipeline FFT processors* (Talebiyan and Hosseini-Khayat),
section 4. Each unit's adders, multipliers and registers are counted, and the unit is weighted by
its utilization ``r``, the share of cycles in which it works. An ``m``-bit adder counts ``m``
full-adder bits, an ``m1`` by ``m2`` multiplier ``m1 m2`` (section 4.2), and a complex multiplier
three real multipliers and five adders (section 4.3). A gated unit costs its active power times
``r`` plus leakage (section 4.4, Eq. 8). An ungated register also pays its clock in every cycle.

The counts are at ``W = 32``, over a frame of 36,000 cycles in which the bank works 91% of the
cycles, the unload 1%, the finder 1%, the drift corrector under 1% (0.7% is used) and the search 2%.
The unit energies are estimates from the typical Liberty (1.2 V, 25 C). A register bit costs
0.030 pJ a cycle for its clock (pin, wire and share of the tree) and 0.010 pJ an active cycle for
data. A full-adder bit costs 0.025 pJ an active cycle, standing for two XOR gates and a majority
gate, because the library has no full-adder cell.

====================  =====  =======  ====  ====  =====  ==========
Unit                  Regs   FA bits  r     Gate  mW     Ungated mW
====================  =====  =======  ====  ====  =====  ==========
Bank and pre-sums     2,368  2,112    91%   yes   17.86  18.71
Unload                150    88       1%    yes   0.01   0.60
First-path finder     150    958      1%    yes   0.04   0.63
Drift corrector       330    425      0.7%  yes   0.02   1.33
Steering search       250    1,918    2.1%  yes   0.16   1.14
Input stage, history  174             94%   no    0.91   0.91
SRAM pin registers    662             2%    no    2.66   2.66
Control and bridge    410    48       5%    no    1.67   1.67
AHB side, 50 MHz      90                    no    0.14   0.14
SRAM accesses                                     0.12   0.12
Total                 4,584                       23.6   27.9
====================  =====  =======  ====  ====  =====  ==========

The bank selects signs and has no multiplier. The finder counts two 16 by 16 squarers and a 37 by 8
threshold product, the drift corrector one 17 by 17 phase product and the CORDIC adders, and the
search two complex 9 by 19 multipliers and two 16 by 16 squarers. The SRAMs take 33 nJ a frame
from their Liberty energies (33.4 pJ a CIR write, 26.0 pJ a CIR read, 37.8 pJ a steering read),
for 256 writes and 713 reads.

The gates on the four post-processing units save about 3.5 mW. The bank gate saves little power but
serves the hold. The largest ungated group is the SRAM pin registers, which load in about 2% of the
cycles. Gating them by their wrapper's request would save about 2.5 mW and is the first change to
consider if the measured power is over budget.

The count leaves out multiplexers, comparators, control and the upper clock tree, so we add 25%.
The budget is 30 mW at the typical corner on the workload, about 24 mW at 1.08 V, with leakage
under 0.1 mW at 25 C. All these figures are estimates, to be measured at sign-off on the final
netlist with its parasitics and the workload's activity.

Verification
------------

Model and cases
~~~~~~~~~~~~~~~

A bit-exact model of this specification comes before the RTL. Its generator writes each case into
``tests/cases/NAME/`` and is committed beside them. ``make cases`` runs it again. The files are
``$readmemh`` text, one hex value a line, without comments.

===============  ===================================================================================
File             Content
===============  ===================================================================================
``regs.hex``     Pairs of lines (address, data), written over AHB before the stimulus. Sentinel
                 address ``FFFFFFFF``.
``steer.hex``    256 lines of 24 digits, ``{u_steer1 word, u_steer0 word}`` for ``g`` = 0 to 255,
                 loaded over AHB before the stimulus with six writes a point. No sentinel.
``stim.hex``     One beat a line, 96 bits: [95:80] idle ``clk`` cycles before the beat, [79]
                 ``seg_start``, [78] ``seg_end``, [77:75] ``seg_antenna``, [74:69] ``seg_offset``,
                 [68:67] ``sts_sign``, [66:64] 0, [63:0] ``rx_data``. A line with only the idle
                 field and bit 66 set is idle time without a beat. Sentinel all F.
``records.hex``  Expected records in order, 16 digits each. Sentinel all F.
``cir.hex``      Expected final CIR words for every word written, 48 bits: [47:44] antenna, [43:32]
                 address, [31:0] data. Sentinel all F.
``final.hex``    Expected SHIFT0, SHIFT1, STATUS bits 5:0 and COUNTS, four lines.
===============  ===================================================================================

Bench runs
~~~~~~~~~~

The self-checking top-level testbench is written from the specification by an author other than
the RTL's. Each run compares records, CIR words and final registers with the model's case.

=========  =========================================================================================
Run        What it drives and checks
=========  =========================================================================================
workload   Back-to-back frames of 4,096-beat segments at the full beat rate. Reports ``FIGURE
           angle_latency_cycles`` and ``FIGURE unload_cycles`` and gives the activity for power.
frames     Normal frames for each midway slot and several schedules and reference antennas, parity
           alternation, ties in power on the steering grid.
offsets    ``seg_offset`` 0, 1, 2, 62, 63 and random values, CIR words bit-exact.
saturate   Segments longer than 8,192 full-scale beats, taps at 2,097,120 to 2,097,151, the status
           bit.
cordic     Full-scale phasors in every quadrant, drift near plus and minus pi.
markers    Each segment error, a dropped segment and the next frame's record, both overruns.
frame_gap  Frames separated by periods without beats, gaps of ``FRAME_GAP`` and ``FRAME_GAP + 1``.
noise      First path at window tap 8 and later, signal in the noise taps, no path, the threshold
           boundary.
ahb        Zero-wait OKAY on IDLE and BUSY, wait states, two-cycle ERROR of each kind, every
           register and window, steering writes to single antennas in any order, accesses during
           unloads and searches.
resets     Each reset alone in mid-traffic, asserted at every phase of a write in flight, an access
           in the first cycle after each reset, the datapath running under ``hresetn``.
ready      Random ``aoa_ready``, each record counted once, record overrun and the counters.
=========  =========================================================================================

Sign-off
~~~~~~~~

A scan shift simulation flushes a pattern through each of the nine chains, and a four-state
simulation shows that no control output is unknown after reset.

Sign-off runs the testbench on the RTL and on the synthesized and final netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in ``func`` and ``shift`` at both
corners with extracted parasitics and 5% OCV, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the grid and static IR drop, DRC and LVS. Our own scripts add the
scan shift and four-state simulations, the check of the placed design against the floorplan and
scan targets, and the worst slack of the tap accumulate paths at both corners, reported
separately. The two bench figures are held to 136 and 1,200 cycles.
