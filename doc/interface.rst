Lory-AOA interface
==================

Lory-AOA has four interfaces. The receive stream (beats, STS signs and segment markers) and the
angle record run on the core clock ``clk``. Software reaches the registers and the two SRAM
windows through an AHB-Lite slave on ``hclk``. Clocks, resets and scan ports complete the set. The
datapath rules are given in *Lory-AOA specification*.

Ports
-----

Budgets are the delays outside the block at the slow corner, measured from the clock's mean
arrival at the registers. Minimum delays are 0. Each port is driven by ``sg13g2_buf_4`` and loaded
with 20 fF. In shift mode all ports get 40% of the 40 ns period each way. All outputs come from
a register. The first whole sign-off run, on the routed layout of commit 6ac93f3, met every budget
in both modes. Its port skew is given in *Lory-AOA specification*, section *Clock tree*.

================  ===  =====  ========  ==========  ====================================================
Port              Dir  Width  Clock     Budget      Meaning
================  ===  =====  ========  ==========  ====================================================
``clk``           in   1                            Core clock, 7.518 ns
``rst_n``         in   1                async       Core reset, active low, asynchronous at the pin
``hclk``          in   1                            AHB clock, 20 ns, asynchronous to ``clk``
``hresetn``       in   1      ``hclk``  in 10 ns    AHB reset, active low, released synchronously
``rx_valid``      in   1      ``clk``   in 2.7 ns   Beat valid
``rx_data``       in   64     ``clk``   in 2.7 ns   Samples 0 to 3, sample ``k`` at ``[16k+15:16k]``, I
                                                    high byte, Q low byte, sample 0 first in time
``sts_sign``      in   2      ``clk``   in 3.4 ns   Bit ``j`` is the sign of the pulse on sample ``2j``,
                                                    1 for negative
``seg_start``     in   1      ``clk``   in 2.7 ns   First beat of a segment
``seg_end``       in   1      ``clk``   in 2.7 ns   Last beat of a segment, may be the ``seg_start``
                                                    beat
``seg_antenna``   in   3      ``clk``   in 2.7 ns   Antenna of the segment, taken on the ``seg_start``
                                                    beat
``seg_offset``    in   6      ``clk``   in 2.7 ns   Lag of window tap 0 in samples, taken on the
                                                    ``seg_start`` beat
``ahb_sel``       in   1      ``hclk``  in 10 ns    HSEL
``ahb_addr``      in   16     ``hclk``  in 10 ns    HADDR, byte address
``ahb_trans``     in   2      ``hclk``  in 10 ns    HTRANS
``ahb_write``     in   1      ``hclk``  in 10 ns    HWRITE
``ahb_size``      in   3      ``hclk``  in 10 ns    HSIZE, only 2 (32 bits) is legal
``ahb_burst``     in   3      ``hclk``  in 10 ns    HBURST, not decoded
``ahb_prot``      in   4      ``hclk``  in 10 ns    HPROT, not decoded
``ahb_mastlock``  in   1      ``hclk``  in 10 ns    HMASTLOCK, not decoded
``ahb_wdata``     in   32     ``hclk``  in 10 ns    HWDATA
``ahb_ready``     in   1      ``hclk``  in 10 ns    HREADY
``ahb_rdata``     out  32     ``hclk``  out 10 ns   HRDATA, valid in the last cycle of an OKAY read
``ahb_readyout``  out  1      ``hclk``  out 10 ns   HREADYOUT
``ahb_resp``      out  1      ``hclk``  out 10 ns   HRESP, 1 for ERROR
``aoa_valid``     out  1      ``clk``   out 3.8 ns  Angle record valid
``aoa_record``    out  64     ``clk``   out 3.8 ns  Angle record, meaningful while ``aoa_valid`` is 1
``aoa_ready``     in   1      ``clk``   in 2.7 ns   Record accepted at an edge with ``aoa_valid``
``scan_en``       in   1      ``clk``   40%         Scan shift enable and clock-gate test enable
``scan_mode``     in   1      ``clk``   40%         Scan mode, bypasses the reset synchronizers
``scan_in``       in   9      both      40%         Chains 0 to 7 on ``clk``, chain 8 on ``hclk``
``scan_out``      out  9      both      40%         Chain outputs, tied to 0 in the RTL and driven by
                                                    the chains in the layout
================  ===  =====  ========  ==========  ====================================================

Beats, signs and markers go straight into registers at the pins. ``aoa_ready`` and the AHB inputs
pass a few gates of handshake logic before their first register, because both protocols need the
answer in the cycle after the request is sampled. In functional operation ``scan_en`` and
``scan_mode`` are tied to 0.

Receive stream
--------------

The stream has no back-pressure, so the block takes each beat. Markers and signs are looked at
only on beats with ``rx_valid = 1``, and ``seg_antenna`` and ``seg_offset`` only on the
``seg_start`` beat. Beats outside an accepted segment are ignored.

The unload of a segment issues its last SRAM write ``2W + 6`` cycles (54) after its ``seg_end``
beat at the pins, well within the 136 cycles of the 512-chip gap. A ``seg_start`` that arrives 1 to
``2W + 5`` cycles after the previous ``seg_end`` meets the running unload and is an overrun. The
front end's segments are 4,096 beats long with gaps of 128 beats (512 chips), and frames are
separated by idle time longer than FRAME_GAP.

Angle record
------------

A record is loaded into the output register when the search of a frame ends. ``aoa_valid`` then
stays high and ``aoa_record`` stable until the record is accepted, which happens at a ``clk`` edge
with ``aoa_valid = 1`` and ``aoa_ready = 1``. ``aoa_ready`` acts in the same cycle, with no
register in between, so a record is never lost or repeated by a change of ``aoa_ready``.
``aoa_ready`` may be high while ``aoa_valid`` is low.

A new record that arrives in a cycle with ``aoa_valid = 1`` and ``aoa_ready = 0`` is dropped. It
sets STATUS.record_overrun and adds 1 to COUNTS.dropped. If ``aoa_ready = 1`` in that cycle, the
old record leaves and the new one is loaded. Each record produced, delivered or dropped, is copied
to RECORD_LO and RECORD_HI and adds 1 to COUNTS.records. The field layout is given in the
specification, section *Record*.

AHB-Lite slave
--------------

A transfer is sampled in its address phase, at an ``hclk`` edge with ``ahb_sel = 1`` and
``ahb_ready = 1``. The decode of the address phase feeds the ``ahb_readyout`` and ``ahb_resp``
registers directly, so the answer starts in the first data-phase cycle.

=========================================================================  =======================
Transfer                                                                   Response
=========================================================================  =======================
``ahb_sel = 0``, or ``ahb_trans`` IDLE or BUSY                             OKAY with no wait state
NONSEQ or SEQ, legal                                                       Wait states, then OKAY
NONSEQ or SEQ, ``ahb_size`` other than 2                                   ERROR
NONSEQ or SEQ, ``ahb_addr[1:0]`` other than 0                              ERROR
NONSEQ or SEQ to an unmapped address (steering lanes 6 and 7 included)     ERROR
NONSEQ or SEQ write to the CIR window                                      ERROR
NONSEQ or SEQ while the ``hclk`` half sees the core in reset               ERROR
Legal transfer whose handshake is cut by a core reset                      ERROR
=========================================================================  =======================

A legal transfer holds ``ahb_readyout = 0`` until the ``clk`` half has done the access, then
completes with ``ahb_readyout = 1`` and ``ahb_resp = 0``. Read data is valid in that cycle. The
write data is taken in the data phase, which the master holds stable through the wait states. A
register access takes one handshake, about 6 to 10 ``hclk`` cycles. An SRAM access also waits for
a free cycle of its SRAM, which is at most one unload's run of writes (about ``W + 2`` ``clk``
cycles), and then 3 ``clk`` cycles for read data.

A register is accessed in one ``clk`` cycle, the access cycle. A read returns the register as it
is in that cycle, and a write takes effect at the ``clk`` edge that ends it. The handshake places
the access cycle against the edges of both clocks:

* The ``hclk`` half raises its request at the ``hclk`` edge after the address phase. While the
  previous transfer's handshake is closing, it waits for the third ``hclk`` edge after the ``clk``
  half has dropped its acknowledge.
* The ``clk`` half takes the request through two flops. The access cycle begins at the third
  ``clk`` edge after the request rose.
* The acknowledge rises at the edge that ends the access cycle, and ``ahb_readyout`` rises at the
  third ``hclk`` edge after it, for the last cycle of the data phase.
* The request falls at that ``hclk`` edge, and the ``clk`` half drops its acknowledge at the third
  ``clk`` edge after it.

Each half takes a change of the other at its first edge after the change. Where edges of the two
clocks come within a flop's setup and hold window of each other, the synchronizer may take the
change one edge later, and the access cycle moves by one cycle. An SRAM access has the same request
path and then waits for its SRAM.

ERROR takes two cycles: one with ``ahb_readyout = 0`` and ``ahb_resp = 1``, then one with
``ahb_readyout = 1`` and ``ahb_resp = 1``. A write to a read-only register is legal and completes
with OKAY, without effect.

The slave handles one transfer at a time. SEQ beats of a burst are separate transfers with their
own wait states. A transfer whose address phase arrives while the previous handshake is still
closing gets wait states until the handshake is closed, while an illegal one, or one that arrives
while the ``hclk`` half sees the core in reset, gets its ERROR at once.

Address map
-----------

================  =====================================  =======================================
Byte address      Content                                Access
================  =====================================  =======================================
0x000 to 0x033    Registers below                        As listed
0x034 to 0x1FFF   Unmapped                               ERROR
0x2000 to 0x37FF  CIR window, antennas 0 to 5            Read, a write gets ERROR
0x3800 to 0x3FFF  Unmapped (antennas 6 and 7)            ERROR
0x4000 to 0x5FFF  Steering window, lanes 0 to 5 of each  Read and write, lanes 6 and 7 get ERROR
                  point
0x6000 to 0xFFFF  Unmapped                               ERROR
================  =====================================  =======================================

Registers live in the ``clk`` domain. Bits not listed read 0 and ignore writes. Sticky status bits
(W1C) are cleared by writing 1 and keep their value when 0 is written.

CTRL (0x000)
~~~~~~~~~~~~

======  ====  ======  =====  =========================================================
Field   Bits  Access  Reset  Meaning
======  ====  ======  =====  =========================================================
enable  0     RW      0      Segments are taken. Looked at on each ``seg_start`` beat.
======  ====  ======  =====  =========================================================

STATUS (0x004)
~~~~~~~~~~~~~~

===============  ====  ======  =====  ==================================================================
Field            Bits  Access  Reset  Meaning
===============  ====  ======  =====  ==================================================================
marker_error     0     W1C     0      A marker error or antenna mismatch
overrun          1     W1C     0      A segment met a running unload, or the last non-reference
                                      slot of a frame ended while the previous frame's
                                      post-processing was busy
record_overrun   2     W1C     0      A record was dropped because the output was full
frame_abandoned  3     W1C     0      A started frame was cut by a new frame after a gap
saturated        4     W1C     0      A saturated segment was unloaded, whether or not its frame
                                      then gives a record
schedule_error   5     W1C     0      A frame started with an invalid schedule
floor_rejected   6     W1C     0      The first-path search of a frame passed over a tap that
                                      crossed the noise-scaled threshold but not DETECT.floor, so
                                      the floor moved the first path later or sent the frame to
                                      the fallback
frame_active     8     RO      0      Frame control is in IN_FRAME
post_busy        9     RO      0      Post-processing runs, from the finder's start to the record
aoa_valid        10    RO      0      The ``aoa_valid`` port in the access cycle
===============  ====  ======  =====  ==================================================================

A change is seen from cycle ``k`` when a read whose access cycle is ``k`` returns it, and for a
sticky bit a W1C in cycle ``k - 1`` then leaves the bit set. Cycle 0 is the beat at the pins, and
cycle ``A`` is the first cycle in which ``aoa_record`` holds a record, the cycle after the record
arrives, or for a dropped record the cycle in which it would have been held.

* marker_error, overrun, frame_abandoned and schedule_error are seen from cycle 3 after the marker
  beat that causes them, and frame_active from cycle 2 after the beat that changes it.
* saturated is seen from cycle ``2W + 8`` (56) after the segment's ``seg_end`` beat, and the
  segment's SHIFT0 or SHIFT1 entry from cycle ``2W + 7``.
* post_busy is 1 from cycle ``2W + 9`` (57) after the ``seg_end`` beat of slot ``L``, and 0 from
  cycle ``A``, or from cycle 3 after a beat that stops the post-processing.
* record_overrun, RECORD_LO, RECORD_HI and COUNTS are seen from cycle ``A + 1``.

Release 1.3 added ``floor_rejected`` to release 1.2 as a metal-only change. The bit is set in the
cycle in which the finder compares a tap, that is, with ``tap_valid`` in ``u_finder``, when all of
these hold:

* the search runs (``searching``) and is not being flushed by a finder start or an abort,
* the tap is not a noise tap (``compare_tap`` is ``2^noise_log2`` or more),
* :math:`P_t \cdot 2^{4 + noise\_log2} > NOISE \cdot scale` (``above_threshold``),
* :math:`P_t \le floor \cdot 2^{26}` (not ``above_floor``).

The register takes the set at the next ``clk`` edge. The search stops at the first path, so only
taps before it, or every tap after the noise taps when the frame falls back, can set the bit.
With ``floor = 0`` it is never set, because crossing the threshold needs :math:`P_t > 0`. A
frame whose post-processing is stopped may have set the bit before the stop. The bit is cleared
by writing 1 to bit 6 of STATUS, and a write of 0 there leaves it as it is.

A STATUS read returns the bit as the register holds it in the read's access cycle. During the
search of a frame that sets it, reads return 0 up to the cycle of the first compare that sets it,
a read in that cycle included, and 1 from the next cycle on until a clear. That cycle follows the
finder's pipeline and is not seen at the ports. The specification, section *Floor rejection*,
gives it in cycles after the ``seg_end`` beat of the frame's last non-reference slot.

SCHEDULE (0x008)
~~~~~~~~~~~~~~~~

=====  ====  ======  ========  =========================================================================
Field  Bits  Access  Reset     Meaning
=====  ====  ======  ========  =========================================================================
slots  23:0  RW      0x163088  Antenna of slot ``s`` at ``[3s+2:3s]``, ``s`` = 0 to 7. The reset value
                               puts antennas 0, 1, 2, 0, 3, 4, 5, 0 in slots 0 to 7.
=====  ====  ======  ========  =========================================================================

REFERENCE (0x00C)
~~~~~~~~~~~~~~~~~

=========  ====  ======  =====  ========================================================================
Field      Bits  Access  Reset  Meaning
=========  ====  ======  =====  ========================================================================
reference  2:0   RW      0      Reference antenna
mid_slot   6:4   RW      3      Midway slot ``m``, 1 to 6. A write of 0 or 7 leaves the field as it was,
                                while the same write still sets ``reference``.
=========  ====  ======  =====  ========================================================================

FRAME_GAP (0x010)
~~~~~~~~~~~~~~~~~

=====  ====  ======  =====  ============================================================================
Field  Bits  Access  Reset  Meaning
=====  ====  ======  =====  ============================================================================
gap    15:0  RW      256    A ``seg_start`` after more than this many ``clk`` cycles without a marker
                            beat starts a frame
=====  ====  ======  =====  ============================================================================

DETECT (0x014)
~~~~~~~~~~~~~~

==========  =====  ======  =====  =================================================================
Field       Bits   Access  Reset  Meaning
==========  =====  ======  =====  =================================================================
scale       7:0    RW      0x40   Threshold over the mean noise power, unsigned with 4 fraction bits
noise_log2  9:8    RW      2      The first ``2^noise_log2`` taps are the noise taps
floor       23:16  RW      0      Absolute floor of the first-path threshold, in steps of ``2^26``
                                  of summed aligned power. 0 leaves the noise-scaled threshold
                                  alone, and 192 or more is above every tap. Release 1.0 has no
                                  such field, and there these bits read 0.
==========  =====  ======  =====  =================================================================

SEARCH (0x018)
~~~~~~~~~~~~~~

==========  ====  ======  =====  ============================================================
Field       Bits  Access  Reset  Meaning
==========  ====  ======  =====  ============================================================
az_log2     2:0   RW      5      Azimuth count of the grid is ``2^az_log2``
beam_shift  11:8  RW      8      Rounding shift of the beam sums before saturation to 16 bits
==========  ====  ======  =====  ============================================================

SCHEDULE, REFERENCE, DETECT and SEARCH are taken at the first ``seg_start`` of a frame, so a
write takes effect from the next frame. CTRL and FRAME_GAP act at once.

SHIFT0 (0x01C) and SHIFT1 (0x020)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ====  ======  =====  ===========================================================================
Field   Bits  Access  Reset  Meaning
======  ====  ======  =====  ===========================================================================
shifts  23:0  RO      0      Unload shift of slot ``s`` at ``[3s+2:3s]``, for frame parity 0 (SHIFT0) or
                             1 (SHIFT1)
======  ====  ======  =====  ===========================================================================

RECORD_LO (0x024), RECORD_HI (0x028), COUNTS (0x02C) and INFO (0x030)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =======  =====  ======  =====  ================================================
Register   Field    Bits   Access  Reset  Meaning
=========  =======  =====  ======  =====  ================================================
RECORD_LO  record   31:0   RO      0      Bits 31:0 of the last record produced
RECORD_HI  record   31:0   RO      0      Bits 63:32 of the last record produced
COUNTS     records  15:0   RO      0      Records produced, delivered or dropped, wrapping
COUNTS     dropped  31:16  RO      0      Records dropped, wrapping
INFO       taps     7:0    RO      24     ``WINDOW_TAPS``
=========  =======  =====  ======  =====  ================================================

CIR and steering windows
------------------------

The CIR window reads word ``w`` (0 to 255) of ``u_cir<a>`` (``a`` = 0 to 5) at
``0x2000 + a * 0x400 + w * 4``. The word is ``{I[15:0], Q[15:0]}`` as the unload wrote it, at the
address given in the specification, section *Unload*. Words are kept through reset and are not
defined before they are first written.

The steering window reaches lane ``a`` (0 to 5) of grid point ``g`` (0 to 255) at
``0x4000 + g * 32 + a * 4``. Bits 15:8 are the I coefficient and bits 7:0 the Q coefficient. Bits
31:16 read 0 and are ignored on a write. A write changes only the addressed lane, because the SRAM
bit mask is driven from the lane, so partial updates may be made in any order. The testbench loads
a point with six writes.

The cost-down derivative keeps both windows. Its three CIR SRAMs each hold two antennas, so a CIR
access waits while the datapath uses either antenna of its SRAM: at most two cycles while the
finder runs, and at most ``W + 4`` ``clk`` cycles where an unload of either antenna meets the
finder's reads of the SRAM, against ``W + 2`` in mainline. The data read are the same.

Conflicts
---------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Unload, post-processing and AHB on a CIR SRAM
     - The unload is served first and never refused, then the post-processing, then AHB. The
       others wait for a free cycle.
   * - In the cost-down derivative, requests for the two antennas of one CIR SRAM
     - As on one SRAM: an unload of either antenna refuses the post-processing's reads of both,
       and AHB waits while the datapath uses either. Outcomes and cycles are in the
       specification, section *Cost-down derivative with 512-word CIR memories*.
   * - Search and AHB on a steering SRAM
     - The search is served first, AHB waits for a free cycle.
   * - Steering write during a search
     - Points not yet read take the new value in this search, points already read keep the old
       one. The search reads point ``g`` ``780 - 3g`` cycles before ``aoa_record`` holds, or would
       hold, its record, and takes a write whose SRAM access comes earlier. The record of that
       search may mix both. Software loads the table while CTRL.enable = 0.
   * - CIR read of the frame being written
     - Returns what the SRAM holds at that moment, the new word if it was written before the
       read, else the old one.
   * - Post-processing of a frame and the frame two starts later
     - Order free. A frame that starts two frame starts later writes the same parity half. With
       the front end's segment lengths the record is out long before, so only a test with short
       segments and failing frames can meet this, and that record is then not defined.
   * - Register write and frame snapshot in one cycle
     - The snapshot cycle is the cycle after the ``seg_start`` beat at the pins, and CTRL.enable
       and FRAME_GAP are compared in it too. The snapshot and the compares take the value before
       the write. SCHEDULE and REFERENCE reach the schedule check through a register, so for them
       a write one cycle before the snapshot is not taken either.
   * - Status event and W1C clear of the same bit in one cycle
     - The bit stays set.
   * - Compare that sets ``floor_rejected`` and a STATUS write with bit 6 set, in the write's
       access cycle
     - The bit stays set. A write in an earlier cycle clears it before the set, one in a later
       cycle clears it after.
   * - Register read and its update in the read's access cycle
     - Returns the value before the update. RECORD_LO and RECORD_HI are two transfers and may
       come from different records, which COUNTS.records read before and after shows.
   * - CTRL.enable written during a frame
     - Acts at the next ``seg_start`` beat.
   * - FRAME_GAP written while counting
     - The next ``seg_start`` is compared with the new value.
   * - Record that finds the output full
     - See *Angle record*.
   * - Two AHB transfers
     - Served one after the other by the bridge.

Segment errors
--------------

A failed frame gives no record, its post-processing stops, and control waits for a gap. An unload
that has started always completes. The checks of a ``seg_start`` run in the order of the
specification, section *Frames and schedule*. Only the first check that fails sets its status bit.
A frame start that abandons an open frame also sets frame_abandoned.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Case
     - Status
     - Outcome
   * - ``seg_start`` while a segment is open
     - marker_error
     - Frame fails, segment dropped, the open segment closed without an unload
   * - ``seg_start`` of a ninth segment (no gap after slot 7)
     - marker_error
     - Segment dropped, control stays in COMPLETE. A post-processing that still runs is stopped if
       the beat comes three or more cycles before ``aoa_record`` would hold the record, and the
       frame gives no record. A record already in the output register stays.
   * - ``seg_end`` with no segment open, in a frame
     - marker_error
     - Frame fails
   * - ``seg_antenna`` differs from the schedule
     - marker_error
     - Frame fails, segment dropped
   * - Invalid schedule at a frame start
     - schedule_error
     - Frame fails, segment dropped. The parity has already toggled.
   * - ``seg_start`` while the previous unload runs
     - overrun
     - Frame fails, segment dropped, the unload completes
   * - ``seg_end`` of the last non-reference slot ``L`` while the previous frame's
       post-processing is busy, that is, with its beat two or more cycles before ``aoa_record``
       holds the previous record
     - overrun
     - Slot ``L`` is unloaded, then the frame fails. The previous frame keeps its record.
   * - ``seg_start`` after a gap while a frame is open
     - frame_abandoned
     - The open frame gives no record, a new frame starts
   * - ``seg_start`` with CTRL.enable = 0
     - none
     - Segment dropped. A frame in IN_FRAME fails, a completed frame keeps its record.
   * - ``seg_start`` while waiting for a gap
     - none
     - Segment dropped
   * - ``seg_end`` while waiting for a gap or after slot 7
     - none
     - Ignored

Resets
------

No port accepts a transfer while the logic behind it is in reset. Both clocks must run while
either reset is asserted.

===============================  ======================================================================
Event                            Outcome
===============================  ======================================================================
``rst_n`` alone                  Beats are dropped and ``aoa_valid`` is 0 while the core is in reset.
                                 Registers return to their reset values and frame control to WAIT with
                                 the gap count at 0. The first frame after reset has parity 0. A
                                 pending record and any post-processing are lost. SRAM contents are
                                 kept. The AHB slave answers ERROR until the core is out of reset.
                                 STATUS.floor_rejected is cleared by the core reset
                                 like the other sticky bits, also in a search that has set it, and
                                 the lost search does not set it again, so the first read that the
                                 core answers finds it 0.
Transfer in flight at ``rst_n``  Ends with ERROR if it has not completed. An SRAM word holds its old or
                                 its new value, and no other word changes, because the SRAM enables are
                                 blocked one cycle before the rest of the core is reset.
First access after ``rst_n``     ERROR for an address phase sampled at the first two ``hclk`` edges
                                 after ``rst_n`` rises (three when the synchronizer's first stage
                                 misses the rise). From the next edge on, at least 40 ns after the
                                 rise, OKAY with correct data. The core leaves reset at the third or
                                 fourth ``clk`` edge, at most 30.1 ns after the rise.
``hresetn`` alone                The AHB slave and the ``hclk`` half reset at once, holding
                                 ``ahb_readyout`` at 1 and ``ahb_resp`` at 0. The datapath keeps running
                                 and the registers keep their values.
Transfer in flight, ``hresetn``  Done once or without effect. A register or SRAM word holds its old or
                                 its new value.
First access after ``hresetn``   Accepted in the first cycle after release and completed with OKAY
                                 after the handshake, which first waits for the ``clk`` half to end
                                 a transfer that ``hresetn`` cut, at most one SRAM access.
===============================  ======================================================================

Integration rules
-----------------

* The front end sets ``seg_offset`` so that the expected first path sits at window tap 8 or later,
  that is at a lag of ``seg_offset + 8`` samples or more. A path closer to the signs than 8
  samples needs a fixed delay of the samples against the signs. Taps below ``2^noise_log2`` are
  never taken as the first path.
* The ``rst_n`` pulse lasts at least 4 ``hclk`` cycles, and ``clk`` runs for at least 3 cycles
  with ``rst_n`` low.
* ``hresetn`` stays low for at least one ``hclk`` cycle. It is released synchronously to
  ``hclk``, as AMBA requires of the system.
* The steering table is loaded while CTRL.enable = 0.
* A ``seg_start`` follows the previous ``seg_end`` by 136 cycles or more.
* FRAME_GAP lies above the longest gap between the segments of a frame and below the shortest gap
  between frames.
