Design review
=============

The plan was reviewed against the requirements before design work began. Each finding comes with
a concrete case that fails, and the plan was fixed before the specification was written. Findings
R1 to R10 are from the first review, and S1 to S4 from a second review of the plan against the
requirements. The table names no people.

The last two columns name the test or run that checks each fix as the design now stands, and its
outcome. Bench runs are those of the sign-off bench, which passed all twelve runs at commit
8fa8c8b. A row stays open until its run passes.

The implementation departs from the reviewed plan in two places: the bank's clock is gated by
quarter, with separate gates for the unload's read port and the sign history, and the power grid
has no Metal5 straps over the rows (specification, sections *Modes and clock gates* and *Power
grid and IR drop*). Both had a review of their own after the first whole sign-off run, which is
given after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 24 27 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A tap saturated at +2,097,151 rounds to 32,768 at a shift of 6, which does not fit 16 bits.
       With shifts of 0 to 6 only, no shift fits and the stored phasor wraps and flips sign.
     - high
     - Shift range 0 to 7. A shift of 7 always fits.
     - saturate: a segment of 8,800 full-scale beats (window tap 12 at 2,097,151) and one that
       ends at 2,097,135, both stored at shift 7, word by word against the model. ahb: a
       saturating segment sets STATUS.saturated.
     - passes
   * - R2
     - One head delay with fixed tap depths cannot serve an odd ``seg_offset``. At offset 1, tap 1
       needs lag 2 (samples 0 and 2 at depth 1) but its wiring gives lag 1, so every odd offset
       shifts the window by a sample.
     - high
     - ``W + 1`` physical taps at the even base lag 2 floor(offset/2). The window starts at
       physical tap (offset mod 2).
     - offsets: 0, 1, 2, 62, 63 and random offsets, bit-exact. ahb: one-beat segments at offsets
       0 to 3 and 63, word by word.
     - passes
   * - R3
     - With every AHB input registered at the boundary, the slave sees the address phase a cycle
       late. Its ``ahb_readyout`` register rests at 1 for IDLE, so a read completes at once with
       stale data, and the two-cycle ERROR cannot start in time.
     - high
     - The address-phase inputs reach the ``ahb_readyout`` and ``ahb_resp`` registers through the
       decode directly. Outputs stay registered.
     - ahb: zero-wait OKAY on IDLE and BUSY, wait states on each access, two-cycle ERROR of each
       kind, pipelined bursts, read after write. A protocol monitor checks every transfer of
       every run.
     - passes
   * - R4
     - A registered ``aoa_ready`` loses a record when ready falls while valid is high, and repeats
       one when ready is high for a single cycle.
     - high
     - ``aoa_ready`` drives the update of the output register directly.
     - ahb: a record held with ``aoa_ready`` low, the next one dropped and counted, one record
       delivered when ready rises. The record monitor of every run. The two random-ready runs
       (``ready``, seeds 1 and 2): every record exactly once and in order, drops counted.
     - passes
   * - R5
     - AMBA releases ``hresetn`` synchronously, and a master may start at the first edge after it.
       Behind a two-stage synchronizer the slave is still in reset for two edges, so those
       transfers complete with OKAY and are lost.
     - high
     - The AHB slave takes ``hresetn`` directly, timed as an ``hclk`` input with the AHB budget.
     - resets: writes and reads in the first cycle after ``hresetn`` rises, after each of the
       ``hresetn`` sweep steps and eight times more
     - passes
   * - R6
     - A fabric reset that clears the bridge asynchronously while the ``clk`` half writes CTRL or
       a steering word can leave a mix of old, new and zero bits, or write a vector to grid point
       0. ``rst_n`` against the ``hclk`` half does the same.
     - high
     - Each half takes the other domain's reset through a synchronizer that asserts and releases
       on its own clock. Holding registers have no reset, the ``clk`` half commits in one cycle,
       and the SRAM enables are reset synchronously.
     - resets: each reset alone while a case plays, each reset at 80 stepped delays into SCHEDULE
       and steering writes, the target old or new, the rest of the point and grid point 0
       unchanged, the case played again after ``rst_n``
     - passes
   * - R7
     - The CORDIC gain of 1.647 overflows 16-bit phasors (30,000 and -8,000 rotated by 0 gives
       49,403), and a plain CORDIC converges only within about 100 degrees while drift angles span
       the whole circle.
     - high
     - 18-bit ``x`` and ``y`` with a quadrant pre-rotation in both modes, and 8 by 18-bit steering
       products.
     - cordic and cordic_m6: drift near plus and minus pi, phasors up to 32,639 in every
       quadrant, records bit-exact
     - passes
   * - R8
     - The slot count never resynchronizes. One lost segment, or a reset released in mid-frame,
       shifts all later frames, which then fail the antenna check and give no record.
     - medium
     - A frame starts at the first ``seg_start`` after an idle time longer than FRAME_GAP. After a
       marker error, segments are dropped until such a gap.
     - markers: each segment error followed by good frames and their records. frame_gap: frames
       after gaps without beats.
     - passes
   * - R9
     - The register count was 3,100, but the registers the plan names come to 3,450 and about
       4,300 in all, and the 976 tied SRAM pins add about 1,000 tie cells. The planned outline
       would start at 59%, not 54%.
     - medium
     - Recounted to about 4,300 registers and 0.58 mm2 of cells, with the outline derived again.
       Since S4 the tied pins are 880. Since the first synthesis the floorplan derives the outline
       from the netlist's own area.
     - Synthesis at 24, 32 and 40 taps (run record *Sizing by window length*): 33,387, 37,135 and
       40,525 logic cells, so ``W = 24``. First layout run (commit e633b6f): 54.0% over the L at
       the floorplan, 55.3% after placement.
     - passes
   * - R10
     - The fallback for rotated SRAMs moved only two of the three, and ``u_cir5`` overlapped
       ``u_cir4`` at the east end.
     - medium
     - The fallback has no rotated macro, with ``u_cir4`` beside ``u_cir5`` under the notch.
       ``u_cir5`` stays 50 um clear of ``u_cir4``.
     - First layout run (commit e633b6f): rotated SRAMs kept, macros legal, every supply shape
       connected by the grid check. Routing (run record *Routing, run 1*) reached every pin of the
       rotated SRAMs with no router marker, and the first whole sign-off run (run record *First
       whole sign-off run*) passed routing, grid, DRC and LVS, so the fallback was not needed.
     - passes
   * - S1
     - A frame gap counted in beats never expires when the receiver stops sending. A receiver that
       stops 20 beats after slot 7 and resumes 1 ms later delivers what looks like a ninth
       segment. That is a marker error, and all later segments are dropped until reset.
     - high
     - The gap counter counts ``clk`` cycles since the last ``seg_start`` or ``seg_end`` beat,
       whether or not beats arrive.
     - frame_gap: a 1,000-cycle pause inside a segment and a 280-cycle gap between segments stay
       in the frame (FRAME_GAP 300), frames after 3,000 cycles without beats and after 330
       cycles of beats without markers. The boundary itself is not tested, because the model
       refuses a ``seg_start`` within 8 cycles of FRAME_GAP.
     - passes
   * - S2
     - An asynchronously asserted core reset can write a wrong SRAM word. ``rst_n`` falls just
       before an edge while a steering write enters the pin registers. The logic upstream clears
       at once, so the enable is captured as 1 while some address bits are already 0, and point 72
       is written instead of point 200. Zero-delay simulation and static timing do not show it.
     - high
     - The core reset is asserted synchronously. ``rst_early_n`` blocks the SRAM enables one cycle
       before ``rst_core_n`` resets the rest of the core, so both are timed as ordinary
       synchronous paths.
     - resets: ``rst_n`` at 80 stepped delays into steering writes, only the addressed lane may
       change. This shows the order of the two resets in zero-delay simulation, not the race of
       the failing case, which needs real delays. That race is excluded by the structure of the
       reset synchronizer, whose two outputs come from flops on ``clk``, and by timing both
       reset nets as synchronous paths, which the sign-off timing of the routed layout passes. An
       assertion in the reset synchronizer fails the bench if the core reset ever starts without
       the SRAM enables blocked a cycle earlier; it was seen to fail on a copy whose late reset
       came from the second stage.
     - passes
   * - S3
     - With the signs aligned to the first path, even offset 0 puts the path in tap 0, among the
       noise taps. With 4 noise taps, a scale of 8, power P in tap 0 and a reflection of 3P in tap
       6, the threshold is at least 2P, tap 0 is rejected and the reflection sets the angle.
     - medium
     - The first path is searched from tap ``2^noise_log2`` upwards, and the front end sets
       ``seg_offset`` so that the expected first path sits at window tap 8 or later.
     - noise: first path searched from tap ``N`` with signal in the noise taps, no path, the
       fallback's tie rule. frames and the other cases: first paths at window tap 8 or later, as
       the integration rule asks.
     - passes
   * - S4
     - With every SRAM bit mask tied, each steering write replaces all 48 bits while AHB supplies
       32. Staging one half and committing on the other corrupts the table when software
       recalibrates one antenna: the staged half of point 255 lands in antennas 0 and 1 of point
       10.
     - high
     - The steering SRAMs' bit masks are driven from the AHB antenna lane, so each write changes
       only its own 16 bits, in any order.
     - ahb: antenna 2 of point 10 written alone and the whole point read back, twelve random
       single lanes, the two SRAM halves of a point in either order
     - passes

Review of the departures
------------------------

The two departures were reviewed against the requirements and the specification on the routed
layout of commit d590027 and its whole sign-off run, with the same brief as the plan's reviews:
work concrete cases, recompute the budgets, and report only faults shown by a failing case. No
case failed, so there are no findings. The cases worked, each with the test or run that covers
it, are these (D1 to D6):

.. list-table::
   :header-rows: 1
   :widths: 5 38 37 20

   * - ID
     - Case
     - Test or run
     - Outcome
   * - D1
     - A quarter of the bank misses an edge it needs: the first accumulate of a segment, the last
       one, the clear, or the unload's read. Back-to-back segments at the overrun bound (a gap of
       54 cycles, the first one taken), one-beat segments, a lost segment and a reset during an
       unload.
     - ``make gate-checks``: all twelve bench runs with a checker bound in
       (``tests/review/gate_checks.sv``) that counts gated edges against enabled cycles for each
       gate, keeps an ungated copy of the 25 taps and compares it with the bank every cycle,
       and compares each unload write with the window that the first read saw. The bench's
       gap_taken and gap_overrun cases (gaps of exactly 54 cycles after long, one-beat and one- to
       four-beat segments, and two of 53 cycles) run there too.
     - no fault. The checker was seen to fail on a missed clear, an extra edge during a read and
       a shortened read gate, each forced in the checker's own file; the bench failed too. A gap
       of 53 cycles raises the overrun flag, as *Receive stream* in the interface specification
       says.
   * - D2
     - A gate enable glitches or comes from logic that is not registered.
     - ``tests/review/gated_flops.py`` on the final netlist: every enable is a flop or an OR of
       two flops into the gate cell's latch. Gate enable timing on the routed layout
       (``tests/review/gate_timing.tcl``).
     - no fault. Gating setup +5.313 ns at the slow corner, gating hold +0.487 ns at the fast
       corner, flow's extraction.
   * - D3
     - Scan shift through gated branches: a gate closed during shift, or a gated flop left out
       of the chains.
     - ``tests/review/gated_flops.py``: every gate's test enable comes from ``scan_en`` with an
       even number of inversions, and the 2,756 flops behind the seven gates are all in the
       chains. ``make scan-check`` on the final netlist.
     - no fault. 5,038 scan flops, all in the nine chains, SCAN SHIFT PASSED. From release 1.5
       shift mode times ``scan_en`` itself: 5,128 scan flops and 35 gate test enables, worst
       setup +2.021 ns and hold +0.199 ns at 150 MHz (run record *Shift mode with scan_en
       timed*).
   * - D4
     - Via stacks from the rails to TopMetal1 block routing or the pin access of the SRAM
       channels.
     - Global route of the layout: 0 overflow, Metal2 at 36% use; the tightest area is in the
       core centre, not in an SRAM channel. Detailed route 0 violations, 0 pin without access
       point. Sign-off routing, LVS and macros pass.
     - no fault. The 9,294 stacks take 13 to 15% of the vertical Metal2 and Metal4 tracks by
       estimate.
   * - D5
     - The chip's TopMetal2 straps are wider apart than the 150 um assumed for the IR figure.
     - ``tests/review/ir_sources.py`` and ``tests/review/ir_pitch_openroad.tcl``: static IR of
       the routed layout with the sign-off run's instance powers (29.11 mW), fed at the strap
       crossings for pitches of 150, 200, 300 and 400 um.
     - no fault. Worst drop 0.90/0.90, 1.15/0.91, 1.28/1.41 and 1.33/2.00 mV (VDD/VSS) at the four
       pitches, against a limit of 32.4 mV. This model reads about 1.5 times the sign-off figure
       at 150 um (0.597/0.522 mV). Worst via-stack current 2.7% of the LEF's limit.
   * - D6
     - The budget arithmetic of *Power grid and IR drop*.
     - Recomputed by hand from the grid's geometry.
     - no fault. The Metal1 rail figure was half the right value, because each VDD rail serves
       two rows; the specification now gives 0.012 mV against the 10 mV share.

Two weaknesses were noted without a failing case. ``scan_en`` was held by case analysis in both
signed-off modes, so its paths were not timed; timed freely at the shift clocks they met with
20.5 ns of setup and 0.244 ns of hold, and a capture mode would have needed an ``hclk`` input
delay on ``scan_en`` for chain 8. From release 1.5 shift mode leaves ``scan_en`` free with a
budget on each clock (case D3). The bench had no run at the overrun bound and no one-beat segment, since
the model's case generator refused gaps of 9 to 150 cycles, and the review ran squeezed copies of
the cases by hand. The model now applies the bound exactly, and the cases gap_taken and
gap_overrun put every gap of their frames at 54 or 53 cycles, with one-beat segments among them,
in the bench and in ``make gate-checks``.

Review of release 1.1
---------------------

The change of release 1.1 (``DETECT.floor``) was reviewed before its RTL patch, against the
requirements, the specification with the change and the released layout's DEF, by a reviewer who
had no part in the change. It worked the cases asked for: threshold widths at the largest floor
and scale, a floor above every tap, a floor equal to a tap's power, a write in mid-frame, the
angle latency bound, scan of the new registers and the new cells against the free space and the
clock tree near the finder. Five cases failed (E1 to E5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - The new flops need clock pins, and 78 of the 80 ``clk`` leaf nets near ``u_regs`` and
       ``u_frame`` already drive 8 sinks, the fanout limit. The nearest leaf with room is 311 um
       away, and nets with room within 454 um include SRAM clock nets, an ``hclk`` leaf and a
       gated leaf.
     - high
     - The ECO adds leaf buffers of eight new flops each on the nearest branch of the ungated
       ``clk`` tree with room, at the level of 1.0's leaf buffers (specification, *How the ECO
       is kept*).
     - ECO edit report (three leaf buffers); sign-off electrical (fanout) and clocks checks on
       the ECO's layout; clock budgets of ``make targets`` on it (run record *ECO of release
       1.1*).
     - passes: no pin over 8 loads, ``clk`` skew 0.246 ns
   * - E2
     - The first ECO targets allowed 120 cells for ``candidate_above``'s cone, which is 284
       cells in the layout, and 400 removed cells, which fill cells alone would exceed.
     - medium
     - The edit step copies only logic the layout lacks, and the targets were derived again
       from that, with fill cells left out of the counts as the frozen-layout check does
       (specification, *ECO targets*).
     - The goals of the ECO's sign-off configuration (cells added, removed, resized and moved,
       nets rerouted), whole run of commit 0bbf367.
     - passes: 177, 55, 0, 0 and 524
   * - E3
     - With ``floor`` = 0 the records are unchanged, but the ahb run writes ``0xFFFFFFFF`` to
       DETECT and expects ``0x3FF`` back, and release 1.1 returns ``0xFF03FF``. The model masks
       DETECT the same way.
     - medium
     - The claim is narrowed: records, CIR words and final registers are bit-exact with
       ``floor`` = 0, and the DETECT read-back mask is the one change that existing runs see. The
       bench and model masks change in their ECO patches.
     - ahb run on the patched copy: fails on 1.0's RTL, passes on the patched RTL.
     - passes
   * - E4
     - The derivation of ``K`` claimed a range down to :math:`2^{24}`, but any non-zero floor
       rejects a first path of :math:`2^{24}`, and floors of 192 to 255 lie above every possible
       tap.
     - medium
     - Specification corrected: the field spans first paths from :math:`2^{26}` up, floors of
       192 and more always give the fallback. ``K`` stays 26, since the field's width and scale
       are set by the change.
     - Model unit test of the top of the range (``6 * 2^31 = 192 * 2^26``) and the floor_top case
       (a floor of 255 gives the no-path records) in the noise run.
     - passes
   * - E5
     - The floor is compared with aligned power, so the same received first path passes at one
       frame's largest shift and fails at the next.
     - medium
     - Specification and register table now say that the floor is a level in aligned power,
       relative to the frame's normalization. No design change, since the change asks for the
       compare on the summed power that the finder has.
     - Documentation only.
     - closed

The reviewer found no fault in these cases: both compares fit their widths (45 and 34 bits) at
floor 255 and scale 255 without rounding; a floor above every tap gives exactly 1.0's no-path
record; a tap exactly at the floor is not taken and one just over it is; ``floor`` = 0 is
bit-exact to 1.0's compare; a DETECT write in mid-frame, including one in the snapshot cycle,
reaches the finder from the next frame only; no cycle is added to the angle latency; the chains
stay within 5% (at most 644 flops against 619) and none ends on a synchronizer's first stage; and
free space within 30 um of the finder, ``u_regs`` and ``u_frame`` (71,000, 24,000 and 53,000 um2)
is many times the new cells' area.

Review of release 1.2
---------------------

The change of release 1.2 (clock gates for power, spare cells, a new base layout with 1.1's
function) was reviewed before the RTL change, against the requirements, the specification with
the new sections *Power recovery of release 1.2* and *Release 1.2* (commit fc7b18e), the RTL of
1.1 and sign-off's power table and timing session of 1.1's layout, by a reviewer who had no part
in the change. It worked the cases asked for: each gate's enable at reset, after each reset and in
mid-traffic, a register written in the cycle its gate closes, AHB reads of the SRAMs while their
pin registers are gated, the unload bound and the angle latency, scan shift through the gates,
skew and enable setup at the new gates at both corners, the saving of each change against the
count, and the spares against the utilization bound. Five cases failed (P1 to P5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - The schedule, reference and mid-slot copies and their valid flag (31 flops) load in every
       cycle from the register fields, and reset to other values (0 against 0x163088, 0 and 3).
       Gated by the register write, a copy lags one write behind. Gated one cycle later, the
       copies stay 0 after reset when software writes only CTRL, so every frame gets a schedule
       error and the frames run gives no record.
     - high
     - The copies' gate opens in the cycle after a register write and once after reset
       (``copy_load``, set by reset), so the copies take the registers' reset values at the first
       edge and each write one cycle later, as in 1.1 (specification, *Modes and clock gates*).
     - frames run (writes only CTRL after reset) and the schedule run, in sign-off's bench and
       gate-level simulation (whole run of commit 4361548).
     - passes
   * - P2
     - One-cycle flags clear only on their own unit's next edge. A search gate that closes with
       its pipeline leaves ``record_ready`` at 1, which reloads or drops the record in every
       cycle. A drift gate closed in its wait states leaves ``search_start`` at 1, so the search
       restarts at every edge. A gated unload ``done`` or ``cir_write_enable`` would start the
       finder in every cycle or hold one CIR SRAM.
     - high
     - Each unit's enable covers its own one-cycle flags, so they clear one edge later, and
       every term that wakes it (``finder_start``, ``post_abort``, the drift corrector's wait
       exits), or the flags stay on the free clock. Each gate's enable is given in *Modes and
       clock gates*. The clock gate checks cover every new gate: one gated edge for each enabled
       cycle, and no gated register that would change while its gate is closed.
     - Every bench run with the clock gate checks bound in (``make gate-checks``, 12 runs, no
       error), and the checks as a second sign-off bench, which catches the two mutants that
       only change a gate's opening (commit 4361548).
     - passes
   * - P3
     - The 24 spare flops are scan flops in no chain, so both scan checks fail on the placed and
       routed netlists. Spares made before the stitch would join chains with their clock tied.
       A spare flop marked against repair stops the tree builder.
     - medium
     - Spares are created after the stitch. Both scan checks leave out ``spare_*`` by name and
       count them. Only the spare gates and ties are marked against repair.
     - ``make scan-check`` and the placed-design check on the placed and final netlists: 24
       spare flops in no chain, shift through all nine chains (commit 4361548).
     - passes
   * - P4
     - The spare mix was derived from a breakdown of 1.1's change that adds up to 153, not 177,
       and has no three- or four-input gates, though 1.1 used 18. A change like 1.1's in the
       register file finds only 4 of its 12 flops within about 100 um, as four of the 12 clusters
       sit in the tap bank.
     - low
     - Mix derived again from the real breakdown (a22oi, nand3, nand4, nor4 added, 240 cells),
       clusters weighted towards the register file, frame control and finder, and the reach
       stated as found (specification, *Spare cells*).
     - ``make targets`` counts the spares by kind and cluster on the final layout: 240 cells in
       12 clusters of the mix (commit 4361548).
     - passes
   * - P5
     - The configuration row of the count set 1.1's registers against 1.0's group of 594 flops
       (618 in 1.1), and the cost of a free flop was given as 4.5 uW with its tree, where the flop
       alone measures 4.6 to 5.4 uW and the tree adds about 2 uW.
     - low
     - Count corrected: 618 flops, starting total 22.0 mW; the expected figure is about 22.3 mW,
       and the savings are likely under-counted.
     - Documentation only.
     - closed

The reviewer found no fault in these cases: every other new enable is 0 in reset and in the first
cycle after ``rst_n`` or ``hresetn``; a write and a snapshot in one cycle give the snapshot the old
value, as in 1.1; the SRAM model changes its output only on a read, so read-data registers loaded
only when a read returns equal 1.1's in every cycle; no enable is needed a cycle early, so the
unload and angle latency figures hold; every gate is transparent in shift; on 1.1's layout the
existing gated groups sit within 0.021 ns of the register mean and the planned enables' endpoints
have at least 2.17 ns of setup slack at the slow corner, against gate clocks that lead the leaves
by 0.70 to 0.93 ns; and the spares are 0.19% of the L.

Review of release 1.2's records
-------------------------------

Before the change of release 1.3, the records of release 1.2 were read again against its
sign-off reports. Two findings:

.. list-table::
   :header-rows: 1
   :widths: 5 45 35 15

   * - ID
     - Finding
     - Action
     - Status
   * - Q1
     - The release record of 1.2 and the README's weaknesses do not say that sign-off's RTL check
       rests 187 of 16,675 compare points, in the CORDIC, on random cycles rather than a proof.
       (Release 1.5 found the points in the CORDIC, the finder and the search.)
       Only the run record of the new base says it.
     - Listed in the release record (*Release 1.2*, not checked), in the weaknesses of *Lory-AOA
       releases* and in the records of 1.3.
     - listed
   * - Q2
     - The worst setup path of 1.2 at the slow corner (+0.555 ns) runs through an ``o21ai_1``
       (``u_search/_09840_``) that drives 71 fF with a 1.09 ns slew, by sign-off's setup report of
       the release run. A metal-only change cannot resize it.
     - *Lory-AOA releases* names it as the first item for the next base layout, and the README lists
       it as open. The change of 1.3 reads the slew of each of its own nets, and a spare ``buf4``
       goes on any that needs it.
     - listed

Review of the change of release 1.3
-----------------------------------

The change of release 1.3 (``STATUS.floor_rejected``, bit 6, W1C) and its plan as a metal-only ECO
on release 1.2's routed layout were reviewed before the RTL patch, against the requirements, the
specification and release 1.2's final netlist, DEF and sign-off parasitics, by a reviewer who had
no part in the change. The function cases were worked by hand from the finder's RTL. The plan's
netlist claims were proved on cones cut from the final netlist
(``tests/review/check_floor_cones.sh``, which was seen to fail on a copy of the mapping that leaves
``candidate_above``'s A2 pin as it was). Timing figures come from OpenSTA on the final netlist with
sign-off's slow and fast parasitics and the functional constraints
(``tests/review/floor_rejected_timing.tcl`` and ``tests/review/floor_rejected_clock.tcl``), and
from a small netlist of the planned gates with wire loads estimated at 0.2 fF/um
(``tests/review/floor_rejected_estimate.tcl``). Distances, leaves, resets and scan neighbours come
from ``tests/review/spare_reach.py`` on the DEF. Three cases failed (T1 to T3).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - T1
     - Step 3 moves the floor onto A2 of ``u_finder/_7720_``, whose net ``_3846_`` is the end of
       the threshold compare and the worst path into ``candidate_above`` (+1.115 ns at the slow
       corner). Every spare cluster is 188 um or more from ``_7720_``, so ``_3846_`` (a
       ``nor3_1``) must drive about 200 um to the new inverter and the OR must drive 200 um back.
       The estimate adds 1.137 ns at the slow corner, which leaves -0.02 ns. At the fast corner it
       adds 0.447 ns against +4.801 ns.
     - high
     - Join ``!above_floor`` to A1 (``_3630_``) instead, which is the same OR in the ``o21ai`` and
       arrives at 5.14 ns with +3.383 ns of slack, and take nothing else off ``_3846_`` than the
       set term needs (T2).
     - ``floor_rejected_estimate.tcl`` (8.666 against 7.529 ns at the slow corner), on the slack
       of ``floor_rejected_timing.tcl``.
     - fixed: the floor joins A1 (whole ECO run of commit c4a54af, run record *ECO of
       release 1.3*)
   * - T2
     - The set term must read ``_3846_`` too, and the plan's path from it to the new flop (a NOR of
       ``_3630_`` and ``_3846_``, an AND of four, about 100 um to the register file's cluster and
       the sticky NAND) arrives about 8.37 ns at the slow corner against about 8.52 ns required.
       That is 0.15 ns, within the error of a wire estimate, and the branch also slows
       ``candidate_above``'s own path by about 0.7 ns through the added load on ``_3846_``.
     - medium
     - Take the set term a cycle later from registers (``candidate_valid``, ``candidate_noise``,
       ``candidate_above`` as the threshold alone and a spare flop holding the floor compare), or
       register it in a finder cluster's spare flop. Either puts no long wire on ``_3846_``.
     - ``floor_rejected_estimate.tcl`` (``sticky_d`` 8.549 ns, 0.174 ns pessimistic against the
       full run), required times of ``floor_rejected_timing.tcl``.
     - fixed: set term, register and clock leaf by ``frame1``, set path +0.485 ns at the
       slow corner in the whole ECO run
   * - T3
     - Every ``clk`` leaf with room within 100 um of the register file's clusters is a net of the
       upper tree (``clknet_leaf_8_clock_root_net``, 7 sinks, 34 um from regs1: two leaf buffers
       and five clock gate cells). Its sinks see the clock at 0.855 ns (slow) and 0.383 ns (fast)
       against 1.436 and 0.618 ns at the sticky flops, so a flop hung there sits about 0.6 ns
       before the register mean, against 0.150 ns allowed, and the skew would exceed 0.301 ns.
       The plan's rule (a leaf with room near it) picks that net.
     - high
     - Take a register leaf: ``clknet_leaf_127_clock_root_net`` and
       ``clknet_leaf_128_clock_root_net`` (7 sinks each, 142 and 163 um away) clock their flops
       at 1.468 and 1.463 ns (slow), within 0.03 ns of the sticky flops. A new leaf from a
       cluster's ``buf4`` needs a tree net with room at the leaf buffers' level, which no net
       near the clusters has.
     - ``spare_reach.py`` and ``floor_rejected_clock.tcl``
     - fixed: ``clknet_leaf_128_clock_root_net`` takes the register (clock figures in the run
       record *ECO of release 1.3*)

The other cases gave no fault. Each is listed with how it was worked:

.. list-table::
   :header-rows: 1
   :widths: 5 38 37 20

   * - ID
     - Case
     - Test or run
     - Outcome
   * - T4
     - Floor under the first crossing: no earlier tap crosses the threshold, and the first path
       passes the floor, so the bit stays 0. Floor over it: each crossing tap at or under the
       floor sets the bit, whether a later tap is taken or the frame ends in the fallback.
     - Worked from the finder's RTL. The set term proved equal to ``candidate_valid``'s next
       state, not a noise tap, over the threshold and not over the floor
       (``check_floor_cones.sh``).
     - no fault
   * - T5
     - ``DETECT.floor`` = 0. Not over the floor means ``P_t`` = 0, and the threshold compare is
       strict with a threshold of 0 or more, so no tap can set the bit.
     - Reasoning on the proved set term.
     - no fault
   * - T6
     - Set and clear in one cycle, and a write of 0 to bit 6.
     - The planned next state ``set | (q & !clear)`` against the conflicts row of the interface
       specification.
     - no fault, the bit stays set
   * - T7
     - A core reset in mid-search, and a STATUS read in the first cycle after it ends. The finder
       and the register file both take ``rst_core_n``, and every term of the set is a finder flop
       reset to 0. The read meets ERROR for two ``hclk`` edges as for every register, then
       reads 0.
     - Worked from the RTL and the *Resets* table of the interface specification.
     - no fault
   * - T8
     - ``post_abort`` or ``finder_start`` in the compare cycle, the noise taps, taps after the
       first path, ``hresetn`` alone and shift mode. The flush and the noise term block the
       set. Taps complete at least six cycles apart, so ``searching`` falls before the next
       tap. ``hresetn`` does not reach the bit. In shift the flop takes ``SCD``.
     - Worked from the RTL.
     - no fault, see the note on aborted frames below
   * - T9
     - The plan's netlist claims: ``_3609_`` is the OR of ``tap_power[25:0]``, ``_3854_`` is
       ``tap_valid`` and a noise tap, ``!(_3630_ | _3846_)`` is ``tap_valid`` and both compares,
       and with the 16 floor pins tied to 0 it is ``tap_valid`` and the threshold compare alone.
       ``_3856_`` is the D of ``candidate_valid``, a flop without enable. ``u_regs/_0265_`` is a
       STATUS write, ``_0476_`` the STATUS index and ``_1304_`` read data bit 6, active high.
     - ``check_floor_cones.sh``: three SAT proofs on the cones of the final netlist, the
       patched one with the spare mapping of ``tests/review/floor_rejected_patch.v``.
     - no fault
   * - T10
     - Reset and scan of the new flop. Core reset copies with room lie 16 um from regs0
       (``net6938``, 4 sinks) and 36 um from regs1 (``net11834``, 5 sinks). The nearest flops are
       ``u_steer1/read_data[4]`` and ``u_regs/cfg_frame_gap[8]``, and one more flop makes a chain
       626 long against 624.
     - ``spare_reach.py``, with each reset net traced back to the core reset's multiplexer.
     - no fault
   * - T11
     - Spares in reach. Our mapping of the compare, the set and the OR takes 38 cells (11
       inverters, 9 NAND2, 9 NOR2, 4 ``a21oi``, 4 ``o21ai``, one ``nor4``), against 36 logic
       spares in the two finder clusters, and the register side takes 5 of regs0 and regs1.
     - ``floor_rejected_patch.v`` (proved in T9) and the spare count of ``spare_reach.py``.
     - no fault, see below

Notes on the findings:

* The plan counts about 28 cells for the floor compare, where our mapping needs 32 for the
  compare and 6 for the set and the OR. We found no smaller mapping onto the spare kinds, since
  each bit of the compare needs one inverted input. The finder clusters then fall two cells
  short even with every substitution the plan allows, and ``frame1`` (224 um from ``_7720_``,
  97 um from regs1) is as close as they are. The specification should count the cells of the
  chosen mapping by kind and cluster before the run.
* Among the ``RESET_B`` nets with room, the nearest one to regs0 (``net839``) is a tie-high of
  a flop without reset. The edit step must trace a reset net back to the core reset, not take
  the nearest net by pin name.
* The bit can be set by a frame that is aborted after the compare, which then gives no record.
  The interface specification should say so with the set condition.
* A flop on the finder's compare has only the threshold compare to the register file as its
  long wire. Taking the set term a cycle later (T2) also matches the decision stage, where a
  first path is actually taken.

Not checked: a simulation of the patched RTL or of the cases in the bench, since the RTL patch
does not exist yet; the timing of the planned edit with routed parasitics, because the estimate
uses a wire capacitance per micron and no resistance; the fast corner's register mean, since
reading arrival properties after the parasitics crashed the timer, so clock positions are given
against the sticky flops instead.

Review of release 1.3's records
-------------------------------

After release 1.3, its bench was run as the next base would run it, at the 150 MHz grade's clock
(``clk`` 6.667 ns, ``hclk`` 20 ns), and its records were read again. Four findings:

.. list-table::
   :header-rows: 1
   :widths: 5 40 40 15

   * - ID
     - Finding
     - Fix or reason
     - Status
   * - U1
     - The set-against-clear probe of ``floor_clear`` fails at 6.667 ns: the clears at delays 173
       to 175 all leave ``floor_rejected`` set, and the bench reports that a clear one cycle after
       the set leaves it 1. The probe placed its transfers by the nominal period, while the
       simulator rounds each half period to 1 ps and ran ``clk`` at 6.668 ns, so the probe drifted
       one cycle every 6,667 cycles. The RTL set the bit in the same cycle every time.
     - The bench takes every register transfer's access cycle from the clock edges and pins it
       sees, by the bridge's handshake, and the probe aims its transfers at those cycles. It
       passes at 6.667, 7.0, 7.518 and 8.0 ns and four ``hclk`` phases, and the planted fault
       ``floor_clear_wins`` (a clear that wins over a same-cycle set) fails it at both clocks (run
       record *Bench at the 150 MHz clock*).
     - fixed (1f8d395, dff98fb)
   * - U2
     - Bit 6 was not compared on STATUS reads inside a search that may set it: 274 reads of the
       1.3 bench run went unchecked.
     - The specification gives the cycle of each compare that sets the bit (2W + 22 + 6t after slot
       L's ``seg_end``, later by the reads that an unload refuses), the cases list the taps that
       set it, and the bench compares every STATUS read inside a search with the exact value, with
       no read left open at either clock. The planted fault ``floor_rejected_late`` (the set one
       cycle late) fails it, and a new case ``floor_stall`` moves a compare (run record *Bench at
       the 150 MHz clock*).
     - fixed (13b3d5d to 1852f9d)
   * - U3
     - The README had grown to 18,600 characters of release history, where the deliverable asks
       for a short page.
     - The releases 1.0 to 1.3 with their runs and tables and the detailed weaknesses moved to
       *Lory-AOA releases*, and the README is 7,600 characters.
     - fixed (3c0c8ba)
   * - U4
     - The metal-only change of 1.3 changed Metal4 and Via3 for three nets (``_0112_``,
       ``u_finder.tap_power[31]`` and ``clknet_leaf_128_clock_root_net``), where the plan had kept
       Metal4 and above.
     - Accepted. No other route to those loads keeps Metal4: ``tap_power[31]`` and its only copy
       both run there, ``post_floor[5]`` must leave the compare, and every ``clk`` leaf with room
       near the change uses Metal4. Via4 and above are frozen and unchanged (run record *ECO of
       release 1.3*).
     - accepted

Review of the plan of the 150 MHz grade
---------------------------------------

The specification's section *The 150 MHz grade* (commit d3d5981) was reviewed against the
requirements, the rest of the specification, the RTL, the constraints, the grade's limits and
configuration, the run records of releases 1.2 and 1.3 and the kit's Liberty, by working concrete
cases through it. No layout was built and no sign-off run was made. Liberty figures come from
OpenSTA on small netlists of the SRAMs with their pin and read data registers
(``tests/review/grade150_sram.tcl``) and of the bare macro pins
(``tests/review/grade150_sram_pins.tcl``), without wires. The constraints were read in OpenSTA on
the block's ports with the grade's period set (``tests/review/grade150_constraints.tcl``). The
bridge halves (``tests/review/run_bridge_ratio.sh``) and the steering search
(``tests/review/run_search_cycles.sh``) were simulated alone from the RTL with the project's
simulator, each seen to fail on a bad input. The run record *Trial of the 150 MHz grade*
(commit 40b3f2e, trial of commit 12da1d8) was then read, and its planned fixes were worked against
the same scripts and the RTL. Its figures were not rerun, since no layout was built here. Eight
cases failed (G1 to G8), the last two in the trial's planned fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - The grade's configuration sets ``CLK_PERIOD_NS`` = 6.667 in ``func``, but no constraint file
       reads it. ``constraints/func.sdc`` and ``constraints/flow.sdc`` create ``clk`` at 7.518 ns,
       ``constraints/common.sdc`` sets the crossing bound to 7.518 ns, and the scan port budgets
       are 0.4 x 7.518 ns. The three constraints that the plan's table says follow the period
       (2.667, 6.667 and 16.667 ns) stay at 3.007, 7.518 and 17.518 ns. Sign-off of the grade then
       times ``func`` at 133 MHz. By sign-off's documentation its SDC check fails against the
       limits' 6.667 ns and the design's ``target_ns``, and its power check wants the workload's
       clock at the SDC's period within 1%, while the grade's bench runs it at 6.667 ns. Synthesis
       and the flow read the same files, so a trial at 6.667 ns needs the period from elsewhere.
     - high
     - ``func.sdc`` and ``flow.sdc`` take the ``clk`` period from ``CLK_PERIOD_NS`` (Tcl or
       environment variable) with 7.518 ns as the default, and derive the scan budgets and the
       crossing bound from it. ``shift.sdc`` keeps its own bound. Synthesis and the flow pass the
       variable for the grade.
     - ``grade150_constraints.tcl`` with ``CLK_PERIOD_NS=6.667``: FAIL on 7 constraints of
       ``func.sdc`` and 6 of ``flow.sdc``, PASS at 7.518 ns, and PASS at both periods on a copy
       of the three files that reads the variable. The constraints of commit 18a7d1c, which the
       trial used, pass at both periods.
     - fixed in commit 18a7d1c: ``func.sdc`` and ``flow.sdc`` take the period from
       ``CLK_PERIOD_NS``, and the specification's table lists the bounds that follow it (commit
       b4cefa6)
   * - G2
     - ``make targets`` holds the layout to the clock budgets of 133 MHz whatever the
       configuration. ``scripts/check_targets.py`` fixes ``clk`` at 7.518 ns, so it allows port
       registers 0.150 ns off the mean, a skew of 0.301 ns and SRAM clock pins 0.226 ns from the
       mean, against the grade's 0.133, 0.267 and 0.200 ns. Its timing sessions read
       ``constraints/$mode.sdc`` without the grade's period, so the separately reported tap
       accumulate slack, which the requirements ask for at the signed-off clock, would be 0.851 ns
       too high, and each session's worst slack would then differ from the grade's sign-off by
       0.851 ns, which the step fails.
     - high
     - The step takes the ``clk`` period from the configuration's limits (or an option that the
       grade's make rule sets), derives its budgets from it, and passes ``CLK_PERIOD_NS`` to its
       sessions.
     - ``tests/review/grade150_targets.py signoff/lory_aoa_150.limits.toml``: FAIL on 3 of 5
       budgets. PASS on ``signoff/lory_aoa.limits.toml``, and PASS on the step of commit e763631,
       whose budgets follow ``CLK_PERIOD_NS``. Its make rule still reads
       ``build/signoff/lory_aoa`` unless ``TARGETS_SIGNOFF`` names the grade's run.
     - fixed in commits e763631 (budgets and sessions at the period) and 36b4d5f: at 6.667 ns,
       by ``GRADE=150`` or ``CLK_PERIOD_NS``, the rule reads ``build/signoff/lory_aoa_150`` and
       keeps its sessions in ``build/targets_150``, seen with ``make -n``. The specification says
       so (commit b4cefa6). No grade sign-off run exists to run the step on.
   * - G3
     - The worst steering read at 6.667 ns leaves out the read data register's own clock offset.
       The plan subtracts the macro's offset from the register mean and the derate on unshared
       branches, but the read data registers are clocked through their own gate
       (``u_read_gate``) and may sit up to 2% of the period (0.133 ns) before the mean under the
       grade's skew budget. With the macro at its budget of +0.200 ns and the read register at
       -0.133 ns the Liberty gives +0.210 ns, and the plan's 0.17 ns of unshared derate leaves
       +0.04 ns for the steering reads (+0.18 ns for the CIR reads) before wires, not +0.17 ns.
       The trial shows the case: ``u_steer0``'s clock pin came 0.178 ns after the register mean
       by the router's timer, within the 0.200 ns budget, but 0.50 ns after its read register by
       OpenROAD, and the read failed by 0.206 ns. The trial's planned fix keeps the budget against the register mean, while its
       estimate of +0.2 to +0.3 ns assumes the macro 0.19 ns after the read register, which that
       budget does not give.
     - high
     - Budget each SRAM clock pin against its own read data registers (at or before them, as the
       plan already wants for the pin registers, and at most about 0.19 ns after them for the
       trial's estimate), hold it in ``make targets``, and give the read slack on that budget.
     - ``grade150_sram.tcl`` at the slow corner: steering read +0.543 ns with the macro and its
       register clocked together (the plan's +0.53 ns), +0.343 ns with ``MACRO_OFFSET=0.200``,
       +0.210 ns with ``READ_OFFSET=-0.133`` as well, and +0.354 ns with the macro 0.19 ns after
       the read register. The trial's path table and clock table at 6.667 ns.
     - fixed in commits b4cefa6 (budget of 0.190 ns after the earliest own read register, read
       slacks +0.48 and +0.34 ns on it) and ab15806 (``sram_read_offset`` in ``make targets``).
       The target fails on the trial's clocked layout at 6.667 ns (+0.103 to +0.381 ns at the slow
       corner, run record *Trial of the 150 MHz grade*, commit 0ff40db)
   * - G4
     - SRAM input hold binds at the slow corner, which the plan's table leaves out. At 0.107 ns
       slews the slow Liberty gives 0.85 ns of hold at ``A_ADDR`` and ``A_DIN`` (1.02 ns at the
       steering ``A_DIN`` and ``A_BM``) and 0.38 to 0.41 ns at the enables, against 0.29 to
       0.36 ns and 0.17 to 0.19 ns at the fast corner. Straight from a pin register the hold
       slack is -0.58 ns at ``A_ADDR`` and -0.78 ns at the steering ``A_DIN`` at the slow
       corner, against -0.29 and -0.32 ns at the fast corner, so repair adds about 0.8 ns there.
       The text's "hold times reach 0.45 ns at the fast corner" matches neither table. With the
       flow's hold margin of 0.1 ns the enables' hold delay takes about 0.27 ns off their setup,
       which leaves about +5.4 ns rather than over +5.5 ns.
     - low
     - Add the slow corner's hold row to the SRAM table, say that hold repair at the SRAM inputs
       is set by the slow corner, and give the input setup after it. The plan's wish to clock the
       macros no later than their registers lowers that delay.
     - ``grade150_sram_pins.tcl`` at both corners (0.107 ns slews, 10 fF) and
       ``grade150_sram.tcl`` at both corners (hold slack from ``sg13g2_sdfrbpq_1`` pin
       registers).
     - fixed in commit b4cefa6: slow hold rows in the SRAM table, repair set by the slow corner,
       enable setup about +5.3 ns (with the plan's 0.42 ns of clock to output and wire, where
       the script without wires gives +5.4 ns)
   * - G5
     - The power sum is not a loop across grid points. It loads the square of I and adds that of
       Q in the next cycle, and the third cycle of the point is free, so its add can be split
       over two cycles for one cycle of latency in all. The plan's row gives up to 6 cycles a
       grid point (up to 1,725 cycles) and rules every stage out of the power sum. Likewise the
       phasor select, the select of 1.2's worst path, can be registered at no cost in cycles by
       selecting on the next state of ``pair_pipe``, where the plan counts one cycle.
     - low
     - Correct the row: a stage in the power sum costs 1 cycle, like the stages outside the
       loops. Only the beam sums, which add a pair in each cycle of a point, keep the claim. Name
       the select on the pair pipe's next state as the zero-cycle form of the phasor select
       stage.
     - ``run_search_cycles.sh`` with ``search_power_stage.patch`` and
       ``search_select_stage.patch``: 780 cycles from start to record as the RTL stands (the
       plan's 780), 781 with the split power sum and 780 with the registered select, the same
       records in four searches. A copy of the split that drops the carry failed the record
       compare.
     - fixed in commit b4cefa6: the table has a row for the power sum at 1 cycle and one for the
       phasor select at none, and the text keeps the claim for the beam sums alone
   * - G6
     - At exactly 3:1 the acknowledge cannot arrive "within picoseconds" of an ``hclk`` edge. The
       edge that first captures the request comes at least a clock-to-output after the ``hclk``
       edge that raised it, so the acknowledge, three ``clk`` periods (20 ns) and a second
       clock-to-output later, always misses the next ``hclk`` edge, and a register access takes
       5 wait states in every phase, as at 133 MHz. In a simulation without delays four wait
       states need three ``clk`` periods under 20 ns, as with the bench's 6.666 ns clock, so they
       come from the bench's rounding rather than from the grade.
     - low
     - Wording: at 150 MHz a register access takes 5 wait states, and a bench whose clock rounds
       below 6.667 ns may see 4. A check of the bench must accept both.
     - ``run_bridge_ratio.sh`` at 7.518, 6.667 and 6.668 ns: 5 wait states in 97 of 97 phases.
       At 6.666 ns: 4 in 1 of 97.
     - fixed in commit b4cefa6: 5 wait states at 150 MHz, 4 possible in a bench whose ``clk``
       rounds to 6.666 ns. The bench's checks accept 1 to 48 wait states on an OKAY access (read
       in ``tb/``, not run)
   * - G7
     - The trial's reserve for the CORDIC, a load cycle of its own, is counted as ``3 + m``
       cycles in phase A. Phase A has ``m + 2`` operations (the vectorings of visit 1 and visit
       0, then the rotations of slots 0 to ``m - 1``), which with phase B's ``7 - m`` make the
       nine of a frame. The condition on slot ``L``'s ``seg_end`` is therefore ``6W + 65 + 18m``
       cycles, not ``6W + 66 + 18m``. The error is one cycle on the safe side.
     - low
     - Wording: ``m + 2`` cycles in phase A and ``6W + 65 + 18m``.
     - ``lory_drift``'s states worked cycle by cycle (``last_slot`` ends phase A's rotations at
       slot ``m - 1``), against the specification's ``51 + 17m`` cycles for phase A.
     - fixed in commits 0ff40db (run record) and 67331bc (the specification's subsection
       *Trial*): ``m + 2`` cycles and ``6W + 65 + 18m``
   * - G8
     - The trial's fix of the register file path compares the tap power with a copy of the
       threshold shifted right by ``post_noise_log2 + 4``, "in a register loaded when the
       threshold is complete". The first tap after the noise taps can be compared in the cycle
       right after the threshold's last step: the last noise tap's candidate starts the threshold a
       cycle after its compare, the four steps follow, and taps complete at least six cycles
       apart, exactly as the finder's comment says. A register loaded once the threshold is
       complete holds its old value (0 after reset, or the last frame's) at that compare, so the
       first tap after the noise taps would be taken or refused against a wrong threshold. The
       shift itself is exact, since for integers :math:`P 2^k > T` holds exactly when
       :math:`P > \lfloor T / 2^k \rfloor`.
     - medium
     - Load the shifted copy at the threshold's last step from that step's sum, which adds the
       shift to the threshold's own adder path, or load it at every step. A compare one cycle
       later would move the set of bit 6, which the trial wants to avoid.
     - ``lory_first_path``: the last noise tap's ``tap_valid`` in cycle c, ``threshold_busy`` set
       at the end of c + 1, steps in c + 2 to c + 5, the next ``tap_valid`` in c + 6 at the
       earliest.
     - fixed in commits 0ff40db (run record) and 67331bc (the specification's subsection
       *Trial*): the shifted copy loads at the threshold's last step from that step's sum. Not
       built or simulated yet, since the RTL changes for speed come later

The other cases gave no fault. Each is listed with how it was worked:

.. list-table::
   :header-rows: 1
   :widths: 5 38 37 20

   * - ID
     - Case
     - Test or run
     - Outcome
   * - G9
     - Tap accumulate paths at 6.667 ns, setup at both corners and hold. The plan's equation
       has the sign-off terms: the setup uncertainty of 0.225 ns, the 5% late derate on the
       launch clock and data and the early one on the capture clock, and the reconvergence
       credit. None depends on the period, so each tap setup check loses exactly 0.851 ns
       (+0.154 ns slow, +3.888 ns fast) and hold stays +0.583 and +0.222 ns.
     - Term by term against the constraints. The same terms on the SRAM model move its read
       slack from +1.394 ns (``PERIOD=7.518``) to +0.543 ns, 0.851 ns.
       ``sg13g2_sdfrbpq_1`` setup at the slow corner 0.314 ns (the plan's 0.33 ns).
     - no fault, see the note on the pre-sum below
   * - G10
     - Port budgets: the table's time inside the block at both periods, the clock terms
       (0.133 ns off the mean, 10% of 1.529 ns for unshared branches), and the path behind
       each port. ``aoa_ready`` reaches only data pins (``aoa_valid``, ``record_dropped`` and the
       load select of the 64 record flops). The record gate's enable is ``record_load`` alone,
       so no port drives a gate enable whose clock leads.
     - Recomputed by hand, ``lory_record`` and the limits against ``func.sdc``. OpenROAD, in which
       sign-off times, takes the late arrival at an output's reference pin, so for outputs the
       10% term is an upper bound.
     - no fault beyond G1
   * - G11
     - SRAM figures of the plan's table against the Liberty: clock to ``A_DOUT``, setup of every
       input at the slow corner, hold at the fast corner, and the read slacks with the macro and
       its register clocked together.
     - ``grade150_sram_pins.tcl`` and ``grade150_sram.tcl``: 5.19 and 5.33 ns, ``A_MEN``
       0.45 ns, fast holds within 0.01 ns of the table, reads +0.682 and +0.543 ns against
       +0.67 and +0.53 ns.
     - no fault beyond G3 and G4. The table's ``A_ADDR`` setup (-0.73 ns) is at the smallest
       slews; at 0.107 ns it is -0.60 ns, still negative.
   * - G12
     - A pipeline stage in the search or the drift corrector against three cycles a grid point
       and 1,200 cycles. From the RTL: a read every third cycle (``issue_wait`` of 2), the
       coefficient word used up as the next one lands, one CORDIC operation of 17 cycles (done a
       cycle after step 15, the next rotation prepared 14 cycles ahead), ``m + 2`` operations in
       phase A and ``7 - m`` in phase B, nine a frame. The table's 958/907, 963/909, 1,053/954
       and 966/915 cycles, 1,168 for the threshold cases and the condition
       ``6W + 95 + 33m`` (404 cycles) follow.
     - ``run_search_cycles.sh`` (780 cycles) and the state machines of ``lory_drift`` and
       ``lory_cordic`` worked cycle by cycle.
     - no fault beyond G5
   * - G13
     - The bridge at 3:1: holding registers change only at the ``hclk`` edge that raises the
       request or takes the address, and are copied at the ``clk`` edge after the synchronized
       request, at least two ``clk`` periods later. The acknowledge rises three ``clk`` edges
       after the first capture. Every read in every phase returned OKAY and its register's
       data.
     - ``run_bridge_ratio.sh`` at 7.518, 6.667, 6.666 and 6.668 ns, 97 phases each.
     - no fault beyond G6
   * - G14
     - Reset order at 150 MHz: ``rst_n`` released at 97 phases against ``hclk``, transfers from
       the next ``hclk`` edge on. The slave takes its first transfer 40.1 ns after the rise at
       the earliest, and the core leaves reset at most 19.95 ns after it (the third edge,
       26.7 ns with a synchronizer's extra edge). No request reached the core half in reset.
     - ``run_bridge_ratio.sh``. At 14 and 25 ns the same check failed (core out at 42.0 and
       75.0 ns), as the plan's bound of 10 ns says.
     - no fault
   * - G15
     - Hold at the fast corner in the grade. No hold check inside ``clk`` contains the period:
       the RTL has no falling-edge register, the gates' latches close at the rising edge, and the
       crossings carry ``set_false_path -hold``. 1.2's figures hold as measured.
     - The RTL and the constraints. The SRAM inputs are taken in G4.
     - no fault beyond G4
   * - G16
     - Clock budgets at 6.667 ns: 4% skew 0.267 ns, 2% at port registers 0.133 ns, 3% at SRAM
       clock pins 0.200 ns, mean latency 2.25 ns from the unchanged uncertainty. 1.2's
       0.213, 0.037 and 0.189 ns fit.
     - Recomputed by hand.
     - no fault beyond G2 and G3
   * - G17
     - Power at 150 MHz by group: 1.2's groups scaled by 1.1276 with the ``hclk`` side fixed give
       23.19 mW, and a third more bank logic 24.12 mW, 2.88 mW under 27.0 mW. The workload also
       loads the steering table over AHB, whose time is ``hclk`` time and does not shrink with
       ``clk``, so the measured power should scale by slightly less and the estimate is an upper
       bound.
     - ``tests/review/grade150_power.py`` and the bench's case preparation.
     - no fault
   * - G18
     - The unload bound and the segment gap: 136.4 and 153.8 cycles for 512 chips, beats in
       83.2% of the cycles at the front end's rate and 140.6 M beats/s in the workload, and the
       plan's estimate of about 71 unload cycles measured over AHB against 136.
     - Recomputed by hand.
     - no fault
   * - G19
     - The trial's other planned fixes. In the search, a ``rounding`` register loaded from the
       frame's copy of ``beam_shift`` (stable through the search, since a frame whose slot ``L``
       ends during a search fails and starts no finder) and operand registers loaded from the pair select's next value
       cost no cycle. The reserve stage between partial products and their sums stays outside
       the beam sums and costs one cycle (781 and 958). The CORDIC's select decoded from the next
       state costs no cycle. Sizing the ``inv_1``, ``a22oi_1`` and ``nand4_1`` that drive the
       gate enable, memory access and bridge paths changes no cycle. No planned fix reaches the
       SRAM's own access time, as the record says.
     - ``run_search_cycles.sh`` with ``search_select_stage.patch`` (780 cycles, same records)
       and ``search_power_stage.patch`` (781), and the RTL of ``lory_steering`` and
       ``lory_drift``.
     - no fault beyond G3, G7 and G8. A new stage's valid flag must join the search gate's
       enable and, if it follows the coefficient word, the flush delay, as *Modes and clock
       gates* asks.

Notes on the findings:

* G1 and G2 leave the grade's plan without a check at its own clock. Until the fixes of commits
  18a7d1c and e763631 are in mainline, a sign-off or ``make targets`` run of the grade's
  configuration measures 133 MHz or fails.
* With commit 18a7d1c the crossing bounds of ``shift`` follow the functional period too
  (6.667 ns in the grade, 22.667 ns for ``rst_n`` into ``hclk``). The specification's sentence
  that all of ``shift`` is the same in both grades should say so. Commit b4cefa6 adds both bounds
  to its table and limits the sentence to the clocks and port budgets of ``shift``.
* The worst tap path of the first synthesis ran from ``presum_i[1]`` into ``accumulator_i[8]``
  (run record *Sizing by window length*), a free-running register into a gated one. The plan's
  statement that useful skew cannot help holds for the accumulator loop itself, which starts
  from the same adder inputs and is nearly as deep, so launching the pre-sums earlier gains at
  most the difference between the two.
* With the phasor select registered on the next state of ``pair_pipe`` (G5), 1.2's worst path
  (``pair_pipe[1]`` through ``u_search/_09840_`` into ``real_b``) loses its select at no cost in
  latency, which leaves the sizing of the ``o21ai_1`` for any path that stays.

Not checked: the trial's figures, which were read and not rerun; timing with wires or a clock
tree, since no layout was built here; the whole design at 6.667 ns in simulation, which is the
bench's run; a stage inside the beam sums or the CORDIC iteration, and the trial's CORDIC and
threshold fixes, in simulation, whose costs were worked from the RTL only; and the
synchronizers' mean time between failures at the shorter period, for which the kit gives no
resolution figures.

Review of the SRAM clocks of the grade
--------------------------------------

The SRAM clocks of the 150 MHz grade (commits 226da0c to 0414dae over 374d409) were reviewed
against the requirements, the specification's sections *Clock tree*, *Clock budgets* and *SRAM
clocks of the grade*, the RTL of the SRAM wrappers, the constraints and the kit's Liberty. The
clock finish and report scripts, the read window of ``make targets`` and its test were read and
exercised. Timing was run in OpenROAD on the routed layout built with the tree of commit 226da0c
at 6.667 ns, from its final DEF and the flow's parasitics (not sign-off's), at the slow, typical
and fast corners in ``func`` and at the fast corner in ``shift``
(``tests/review/sram_clock_session.tcl``). The window's Liberty terms were worked on the SRAM
model of the earlier review (``tests/review/sram_window_hold.tcl``). No layout was built and no
sign-off run was made. Three cases failed (S1 to S3), none of them on the routed layout, and
all three are fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - The window's lower bound stands for hold at the read data registers, but ``make targets``
       measures :math:`o` only against the earliest read register. Hold is set by the latest
       one, which may be up to the skew budget (0.267 ns) later. An SRAM at -0.98 ns from its
       earliest read register and -1.23 ns from its latest passes the target, and the Liberty
       then gives +0.58 ns of hold at the CIR read register and +0.62 ns at the steering one,
       under the +0.7 ns that the specification derives for the bound. Hold stays positive
       while the skew target holds. On the routed layout the latest read register is 0.006 to
       0.070 ns after the earliest.
     - low
     - Hold the lower bound against the latest read register, whose arrival the timing session
       already writes next to the earliest, and say so in the specification's definition of
       :math:`o`.
     - ``python3 tests/review/sram_window_latest.py``: FAIL, the target passes the case at
       -1.230 ns on the latest register. ``OFFSET=-1.23 sta -exit
       tests/review/sram_window_hold.tcl``: FAIL at +0.579 and +0.621 ns.
     - fixed in commit 09df7df: the lower bound is held against the latest read register, and
       ``sram_window_latest.py`` passes
   * - S2
     - The clock finish and the clock report take the wrapper from the macro's name with
       ``regexp {^(u_[a-z]+[0-9])}`` and do not test the result. A name that does not match
       keeps the previous macro's wrapper, so that macro is hung silently on another wrapper's
       read gate, and in the report it is measured against the other wrapper's read registers.
       ``u_steer10`` would give ``u_steer1``. The eight macros of today all match, and a first
       macro that does not match stops the script with a Tcl error.
     - low
     - Take the whole wrapper name up to the slash (``^(u_[a-z]+[0-9]+)/``) and stop with a
       flow error where the name does not match.
     - ``tclsh tests/review/sram_wrapper_names.tcl``: FAIL on 2 of 4 names in each script.
     - fixed in commit 09df7df: both scripts take the wrapper by one procedure that stops with
       FLW-0979 on a name of another form, and the script passes on all 4 names
   * - S3
     - The hold row of the window's derivation is loose. The 1.89 ns is the steering macro's
       access at the fast corner, while the six CIR macros give 1.84 to 1.87 ns. The row leaves
       out the hold uncertainty of 0.05 ns and the early and late derate on the clock branches
       below the read gate's net, which the tree now leaves unshared. With a hold time of
       +0.1 ns as written, the row gives +0.65 ns at the CIR read registers, not +0.7 ns. The
       bound holds only because the read registers' hold time is negative (-0.08 ns at
       ``sg13g2_sdfrbpq_1``).
     - low
     - Work the hold row with the CIR macro's access, the hold uncertainty, the kit's hold
       time and the derate of the unshared branches, and give the resulting margin.
     - ``sta -exit tests/review/sram_window_hold.tcl``: +0.809 ns (CIR) and +0.851 ns
       (steering) at :math:`o` = -1.0 ns, without wires or clock branches.
     - fixed in commit 09df7df: the specification's row takes both macros' access, the hold
       uncertainty, the kit's hold time and the derate of the unshared branches

The other cases gave no fault. Each is listed with how it was worked:

.. list-table::
   :header-rows: 1
   :widths: 5 38 37 20

   * - ID
     - Case
     - Test or run
     - Outcome
   * - S4
     - Paths from the macro outputs other than the read. The RTL takes ``A_DOUT`` only to
       ``read_data``, and in the routed netlist all 288 data outputs reach only the D pins of
       their own wrapper's read data registers, 54 of them through repair buffers.
     - ``python3 tests/review/sram_dout_loads.py`` on the routed netlist, which fails on a copy
       with one read register renamed.
     - no fault
   * - S5
     - Offsets and the read on the routed layout. :math:`o` against the earliest read register
       is -0.396 to -0.538 ns at the slow corner, -0.252 to -0.343 ns at the typical and
       -0.164 to -0.226 ns at the fast one. The read setup is +0.669 to +0.890 ns at the slow
       corner.
     - ``sram_clock_session.tcl`` with ``CORNER`` slow, typ and fast.
     - no fault
   * - S6
     - Hold at the read data registers. The worst is +1.574 ns at the fast corner
       (``u_cir5``), +2.600 ns at the typical and +4.422 ns at the slow one.
     - ``sram_clock_session.tcl`` at the three corners.
     - no fault beyond S1 and S3
   * - S7
     - Scan shift. ``scan_en`` holds every read gate open, and the shift paths do not pass the
       macro. At 40 ns and the fast corner the read registers keep +1.574 ns of hold and the
       read gates' enables +0.411 ns, the same as in ``func``. The macro inputs gain hold from
       the early clock in both modes.
     - ``sram_clock_session.tcl`` with ``MODE=shift`` at the fast corner, and the RTL.
     - no fault
   * - S8
     - Clock gate checks on the touched nets. The eight SRAM read gates keep at least +0.411 ns
       of enable hold at the fast corner and +0.664 ns at the typical one, and at least +5.29 ns
       of setup at the typical corner. The read gate of ``u_steer1``, moved onto its SRAM's
       buffer, keeps +0.411 ns of hold. The pin gates that share the leaves keep at least
       +3.29 ns of setup and +1.11 ns of hold at the typical corner.
     - ``sram_clock_session.tcl`` at the three corners.
     - no fault
   * - S9
     - Clock slew on the nets touched. The four leaves that feed SRAM buffers reach 0.096 ns at
       the typical corner against sign-off's 0.150 ns, 0.142 ns at the slow corner and 0.067 ns
       at the fast one. The buffers' own nets stay under 0.03 ns at the typical corner.
     - ``sram_clock_session.tcl`` at the three corners.
     - no fault
   * - S10
     - Fanout limit of 8 on the nets touched. The leaves carry 5 to 8 loads, where
       ``clknet_leaf_11_clock_root_net`` is at 8 with three SRAM buffers, and the buffers' nets
       carry 1 load, or 2 at ``u_steer1`` with its read gate.
     - ``sram_clock_session.tcl``, and the flow's log of the tree.
     - no fault
   * - S11
     - Port registers against the register mean. After the tree they sit at most 0.045 ns off
       the mean at the slow corner and 0.030 ns at the fast one, against the budget of
       0.133 ns. The trial's tree on the same netlist gave 0.138 and 0.072 ns.
     - The clock reports in both builds' logs of the tree, at placement parasitics. Not
       measured with routed parasitics.
     - no fault
   * - S12
     - Minimum pulse width at ``A_CLK``. The Liberty asks for 0.40, 0.21 and 0.12 ns at the
       slow, typical and fast corners, against a half period of 3.33 ns. One ``sg13g2_buf_16``
       at slews under 0.03 ns cannot take that much from the pulse.
     - Worked from the Liberty. The timing session's pulse width report was not obtained, so no
       STA figure is given.
     - no fault
   * - S13
     - A wrapper whose read gate is missing, or whose gate is not on the free clock. The clock
       finish stops the stage with its flow errors 975 and 978, and the target fails an SRAM
       with no read registers reported.
     - Read in ``flow/clock_finish.tcl``, and the unread case of ``make sram-window-check``.
     - no fault beyond S2
   * - S14
     - The rest of the derivation's arithmetic and figures. The upper bound leaves
       +0.53 - 0.17 = +0.36 ns at the steering read, the lower one 5.3 - 1.0 = 4.3 ns of input
       setup. The placed offsets and the SRAM rows of the table match the clock report in the
       log of the tree and the grade's path tables of both builds.
     - Recomputed by hand, against the builds' logs and path tables.
     - no fault beyond S3

Not checked: sign-off's own clock and timing checks, since no sign-off run was made; timing
with sign-off's parasitics; minimum pulse width by STA; the worst setup of ``func`` in the
comparison table, of which only the SRAM rows were compared; and hold at the macro inputs in
the routed layout.

Weaknesses closed in release 1.5
--------------------------------

Release 1.5 keeps release 1.4's layout and closes weaknesses that the project's own constraints
and tests could close. Each row gives the case that showed the weakness, the change, and the test
or run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 30 10

   * - ID
     - Failing case
     - Fix
     - Test or run
     - Status
   * - W1
     - ``scan_en`` is held by case analysis in both signed-off modes (case D3). ``make
       scan-enable-paths`` on release 1.4's shift constraints finds no endpoint of ``scan_en``
       at either grade and fails (``SCAN_EN FAILED: 0 endpoints``).
     - Shift mode leaves ``scan_en`` free, with the tester's budget on ``clk`` and on ``hclk``
       and every path from it bounded by the budget plus one ``clk`` period.
     - ``make scan-enable-paths``: 5,163 endpoints, setup +2.021 ns (150 MHz) and +2.872 ns
       (133 MHz), hold +0.199 ns. Sign-off's timing and crossings checks of both configurations
       (run record *Shift mode with scan_en timed*).
     - closed
   * - W2
     - The bench has no run at the overrun bound and no one-beat segment (case D1). The model
       refuses any gap of 9 to 150 cycles, so no case could hold a gap of 53 or 54 cycles.
     - The model applies the bound of *Receive stream* exactly. The cases gap_taken and
       gap_overrun join saturate's run.
     - ``make model-test`` fails on a bound off by one either way and on the old refusal. The
       bench at both clocks, and ``make gate-checks`` on the new cases.
     - closed
   * - W3
     - The clock gate checks skip a wrapper's read register from a read that a core reset cuts to
       the next read. The planted ``reader_late_reset`` fault, whose finder loads the cut word,
       passes the bench and every shadow compare of release 1.4's checks.
     - The checks assert that no reader loads a wrapper's read data in that gap, on each
       reader's own load condition.
     - ``make gate-checks`` (12 of 12, 0 errors) and the ``reader_late_reset`` fault of both
       configurations, which fails with ``read data taken in a gap 2 errors`` (run record *Clock
       gate checks: read data taken after a cut read*).
     - closed
   * - W4
     - The bench's twelve runs took 32.9 s of wall time at 150 MHz in the release run of 1.4,
       over the 32 s that the job allows, against the 40 s of the design description.
     - A case writes only the steering points in which its table differs from the one before
       it, and the runs are grouped so that each writes one or two whole tables.
     - The sums of the simulator's wall times in the release run of 1.5: 28.8 s at 150 MHz and
       30.8 s at 133 MHz (run record *Release 1.5*).
     - closed
   * - W5
     - The records since 1.2 place all of sign-off's RTL compare points on random cycles in the
       CORDIC (218 at 1.4), where 184 of them are in the finder and the search, and no run
       proved the routed netlist equal to the RTL with nothing open.
     - ``make final-equiv`` proves the routed netlist equal to the RTL, and the records give
       the points by unit.
     - ``make placed-equiv`` (CI) and ``make final-equiv``: 1,564 of 1,564 compare points
       proved, exit 0. ``make equiv-faults``: four planted cells among the undecided points,
       none proved (run record *Equivalence of release 1.4's netlists*).
     - closed
   * - W6
     - The frame control's ``post_busy_seen`` mutant survives the bench, and its proof rests on
       assumptions about the units around frame control.
     - Two proofs show those units keep the assumptions (``search_once``,
       ``frame_environment``), each failing on a planted wrong unit.
     - ``make mutant-proofs``. The step from frame control's ports to the block's ports is
       argued, and its two-copy proof does not close (specification, section *Coverage and
       mutants*).
     - open

Review of the derivative floorplan
----------------------------------

The specification's subsection *Derivative layout with the north-west notch* (section *Floorplan*,
commit 80af502) was reviewed against the requirements and against the budgets that it takes from
the rest of the specification (sections *Outline*, *Pin sides*, *Clock budgets*, *Port budgets at
6.667 ns*, *SRAM paths at 6.667 ns*, *SRAM clocks of the grade* and *Power grid and IR drop*). Six
cases were worked through it with numbers. No layout was built, no run record or layout result was
read, and no sign-off run was made. The geometry comes from the plan's coordinates, the kit's
technology LEF and SRAM LEF and the platform's track set (``tests/review/nw_geometry.py``). Wire and
path figures come from OpenSTA at the slow corner with the 5% derates, on small netlists of the
kit's cells and SRAMs, with each wire a distributed RC of the platform's figures per layer
(``tests/review/nw_wires.py``). The plan puts the bank in the east wing without a figure, so its
centre is taken as the middle of the east wing inside the CIR SRAMs, (1,347.5, 934.5) um, against
(555.1, 934.5) um in mainline. The clock pin is taken at the middle of the west pins. Both scripts
stop with a nonzero status when a figure cannot be computed, which was seen with ``FLOW_HOME`` and
``PDK_ROOT`` pointing to folders without the kit. Four cases failed (N1 to N4).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - N1
     - Clock entry (case 5). The trunk runs from the ``clk`` pin at about (0, 200) um to the root
       buffer at the bank's mean place, 2.08 mm against 0.81 mm in mainline, and the plan gives it
       neither a latency figure nor buffers. As one net from a ``sg13g2_buf_4`` driver it reaches
       the root with a slew of 0.37 ns on Metal5, 0.69 ns on Metal4 and 1.37 ns on the flow's
       clock RC at the slow corner, far over sign-off's clock slew limit (0.150 ns at the typical
       corner). Buffered
       with ``sg13g2_buf_16`` about every 690 um it takes 0.45 to 0.78 ns from the port, against
       0.11 to 0.21 ns for mainline's 0.81 mm. The mean latency of 1.529 ns (release 1.2, slow
       corner) then becomes about 1.88 to 2.10 ns against the budget of 2.25 ns, so the margin
       falls from 0.72 ns to 0.15 to 0.38 ns. The clock terms of the port budgets grow from 0.286
       to 0.343 ns at 150 MHz.
     - medium
     - The clock hook buffers the trunk from the pin to the root, with ``sg13g2_buf_16`` at most
       about 600 um apart on Metal5, and the plan gives the latency estimate. ``make targets`` on
       the derivative's layout holds the 2.25 ns. If the routed figure comes within 0.1 ns of it,
       the west pins move to the top of the west edge above ``u_cir4`` at its mirrored place
       (173.88 to 590.52 um), a pocket of 58.5 um under the keep-out, which shortens the trunk by
       about 0.44 mm. The tree builder already buffers the trunk as part of the tree: in the trial it put one
       ``sg13g2_buf_16`` at the pin and one at (686, 495) um, so no segment is over about 1 mm, and
       the trunk cost 0.24 ns of mean latency over mainline's. We kept those two (specification,
       subsection *Clock* of the derivative's floorplan, commit 8aae333).
     - Run record *Trial of the
       derivative layout* (mean latency 1.834 ns at the slow corner after the tree, against
       1.592 ns in mainline); ``make LAYOUT=nw targets`` at both clocks and sign-off's clock checks
       in the run record *Release 1.6*
     - closed
   * - N2
     - Checks of the notch. Subsection *Checks* holds the derivative to the same checks and
       targets as mainline's, but the notch target of ``make targets`` (section *Targets that
       sign-off does not measure*) searches the north-east quarter for cells, pins, wires and
       vias of ours, lets shapes touch only that quarter's edges, and counts the L as the die less
       that quarter. Both sign-off configurations of mainline plant a routed cell in that notch
       (``routed_cell_in_notch``) and expect the target to fail. In the derivative the north-east
       quarter holds the bank, ``u_cir0``, ``u_cir1`` and ``u_cir2``, so the target fails every
       derivative run as written, and nothing searches the north-west quarter after routing.
       Mainline's first run of the step found two router patches 0.085 um inside its notch. Only
       the placed-design check is named for the derivative's notch.
     - medium
     - ``make targets`` takes the notch's rectangle and its pin edges from the layout's
       configuration (with ``LAYOUT=nw``, (0, 680.40) to (951.36, 1,360.80) um with pins on its
       south and east edges). The specification's table of targets names the quarter of each
       layout, and the derivative's sign-off configurations plant the routed cell in the
       north-west quarter and see the target fail on it. Done: ``--notch north-west`` in the placed-design check, ``make targets`` and the
       planted-cell faults, set by ``LAYOUT=nw`` (commits ac6ad1a, 405f45f, dbdc62c).
     - Faults
       ``placed_cell_in_notch`` and ``routed_cell_in_notch`` of both derivative configurations,
       planted in the north-west quarter, and the notch target of ``make LAYOUT=nw targets`` (run
       record *Release 1.6*)
     - closed
   * - N3
     - Pin tracks (case 1). The plan puts every pin on a track of its layer and spreads each row
       evenly, 4.47 um apart on the notch's edges and 2.14 um on the west edge. An even pitch of
       4.474 um is 9.32 Metal2 tracks at the LEF's pitch of 0.48 um, or 10.65 at the 0.42 um of
       the platform's track set, so a row cannot be both even and on tracks. Three of the table's
       end points (x = 941.36 um on the notch's south edge, y = 690.40 and 860.40 um on its east
       edge) lie on neither grid. The west pins' ends (175.14 and 224.28 um) lie on Metal3's LEF
       pitch of 0.42 um but not on the platform's Metal3 tracks, which are 0.48 um apart. The
       kit's LEF and the platform's track set give Metal2 and Metal3 opposite pitches, and the
       plan does not say which one the pins follow, while the placed-design check holds the pins
       by the plan's table.
     - low
     - The plan names the track grid that the floorplan lays and gives each row as a first
       track, a step and a count (on the notch's south edge, 39 pins 9 or 10 tracks of 0.48 um apart). The
       placed-design check holds each pin to that grid and each row to its span within one
       pitch. Done in the plan's text: the project's own track grid (0.48 um in x, 0.42 um in y on
       Metal1 to Metal5) is named, and each row's ends and pitches as built are given. The
       placed-design check keeps holding each group to its edge and span, not to a track
       (commit 8aae333).
     - Pin table of the integration notes, generated from the derivative's
       final DEF
     - closed
   * - N4
     - Data flow. The plan calls the derivative mainline's layout mirrored east for west, which
       "keeps every distance of mainline's data flow". The west-edge pins are not mirrored, since the
       requirements keep clock, reset and scan on the west edge. The clock pin lies 2.08 mm from
       the bank against 0.81 mm (N1), and a sink near the pin is reached through the root, such as
       ``u_steer1``'s read gate, 0.34 mm from the pin and 3.89 mm along the tree. The reset and
       scan ports lie about 1.27 mm further from the bank, ``hclk`` lies 1.05 mm from the AHB
       slave against 1.53 mm, and ``u_cir4`` and ``u_cir5`` stand 0.08 and 0.15 mm nearer the bank
       than in the mirror. Only the trunk takes a budget's margin, and the sentence hides it.
     - low
     - A short table of the distances that change (trunk, west ports, ``hclk``, ``u_cir4`` and
       ``u_cir5``) with the budget that each meets replaces the sentence. Done: the table of changed distances replaces the sentence (commit 8aae333).
     - Specification,
       subsection *Data flow* of the derivative's floorplan
     - closed

The other cases fit. Each is listed with its figures. Slacks are at 150 MHz and the slow corner,
and at 133 MHz each setup figure has 0.851 ns more.

.. list-table::
   :header-rows: 1
   :widths: 5 38 37 20

   * - ID
     - Case
     - Test or run
     - Outcome
   * - N5
     - Pins per edge segment (case 1). The notch's south edge (Metal2) takes 39 pins over 170 um
       of the 184.5 um between ``u_cir5``'s halo and the corner, 4.47 um apart, and its east
       edge (Metal3) 39 pins over 170 um of 669 um. The south edge takes 164 pins over 629.8 um,
       3.86 um apart, and the west pocket 24 pins over 49.1 um of 59.4 um, 2.14 um apart. The
       smallest pitch is 4.45 tracks and 5.2 times the minimum pin pitch of 0.41 um (0.20 um
       width, 0.21 um spacing), and a pin of minimum width and 1 um length has 0.20 um2 against
       the minimum area of 0.144 um2.
     - ``python3 tests/review/nw_geometry.py``, case 1
     - fits, beyond N3
   * - N6
     - The west pin pocket. ``u_cir4``'s south edge faces ``u_steer1``'s pin edge 119.4 um away,
       so a soft blockage covers (10.08, 130.12) to (128.86, 249.48) um, the whole pocket with it.
       The cells that the west ports feed stand at least 128.9 um east of their pins, as in
       mainline's pocket between ``u_cir3`` and ``u_cir2`` (180.6 um apart), about 0.05 ns of
       wire. The plan does not mention it.
     - Worked from the plan's places and its rule for soft blockages
     - fits
   * - N7
     - Inputs to their pin registers (case 2). The pins stand at most 180 um from the corner and
       the pin registers beside it, about 200 um of Metal3 from the farthest pin. With the plan's
       clock terms (0.286 ns) ``rx_*`` and ``seg_*`` (2.7 ns) keep +3.07 ns and ``sts_*``
       (3.4 ns) +2.37 ns after the setup of ``sg13g2_sdfrbpq_1``, and with N1's clock terms
       (0.343 ns) +3.02 and +2.32 ns. A pin register pulled 830 um into the bank still keeps +2.71
       and +2.01 ns.
     - ``python3 tests/review/nw_wires.py``, case 2
     - fits
   * - N8
     - Record outputs (case 2). The record lies at the south pins. From ``sg13g2_sdfrbpq_1`` into
       20 fF over 150 um of Metal3 the outputs keep +1.78 ns against the 3.8 ns budget (+1.73 ns
       with N1's clock terms), and over the whole 650 um of the south span with one
       ``sg13g2_buf_8`` +1.38 ns (+1.32 ns).
     - ``nw_wires.py``, case 2
     - fits
   * - N9
     - Unload writes to the six CIR SRAMs (case 3). From the bank's centre to the pin registers
       beyond each channel it is 0.35 mm to ``u_cir1``, 0.43 mm to ``u_cir2``, 0.59 mm to
       ``u_cir0``, 0.94 mm to ``u_cir3``, 1.24 mm to ``u_cir5`` and 1.66 mm to ``u_cir4``, and up
       to 0.21 mm more along a pin edge. Mainline's distances are the same but for ``u_cir5``
       (1.39 mm) and ``u_cir4`` (1.73 mm). From register to register over 1.66 mm with
       ``sg13g2_buf_8`` every 400 um the slack is +4.61 ns on the flow's signal RC and +4.72 ns on
       Metal4 before the arbitration logic of ``u_mem``, 0.03 to 0.04 ns more than for
       mainline's farthest CIR SRAM.
     - ``nw_geometry.py`` and ``nw_wires.py``, case 3
     - fits
   * - N10
     - SRAM reads into registers at the pins (case 4). With the macro and its read register clocked
       together, a CIR read keeps +0.70 ns with no wire, +0.67 ns over 60 um and +0.59 ns over
       190 um of Metal3, and a steering read +0.56, +0.53 and +0.45 ns. With the macro 0.4 ns
       early, as the grade's tree clocks it, each gains 0.40 ns. The longest such wire is at
       ``u_cir0``, whose ``A_DOUT[18]`` to ``A_DOUT[31]`` lie over ``u_cir2`` or its channel, so
       the register of ``A_DOUT[31]`` stands 188 um from its pin, as in mainline.
     - ``nw_wires.py`` and ``nw_geometry.py``, case 4
     - fits
   * - N11
     - Read registers to the finder, drift corrector and search (case 4). The CIR read registers
       span 2.25 mm, so some CIR SRAM lies at least 1.12 mm from any reader. A reader in the middle
       of the south part is 0.50 mm (``u_cir5``) to 1.50 mm (``u_cir0``) from them, and from
       register to register over 1.50 mm the slack is +4.69 to +4.79 ns before the select of
       ``u_mem`` and the reader's logic. The steering read registers lie 1.29 mm apart. These
       distances equal mainline's mirrored ones, and those of ``u_cir4`` and ``u_cir5`` are
       shorter.
     - ``nw_geometry.py`` and ``nw_wires.py``, case 4
     - fits
   * - N12
     - SRAM clocks against the read window (case 5). Each macro hangs on a buffer at its own read
       gate, so its offset :math:`o` comes from the gate and the tree below it. The trunk and the
       branch from the root to the read gate's net, 0.35 mm (``u_cir1``) to 1.80 mm
       (``u_steer1``), are shared by the macro and its read registers. The window (-1.0 to
       0.0 ns) and the late side of 3% from the register mean therefore hold as in mainline,
       whose released layout put the macros -0.478 to -0.370 ns from their read registers at the
       slow corner. ``hclk`` runs 1.05 mm to the AHB slave, under its latency budget of 6.0 ns.
     - ``nw_geometry.py``, case 5, and the plan's structure of the SRAM clocks
     - fits
   * - N13
     - Grid around the notch (case 6). The TopMetal1 straps over the west half are 669 um long,
       4.5 feed pitches of the chip's 150 um, and each carries 0.71 mA at the bank's 28 mA/mm2.
       The drop is 0.028 mV between two feeds and 0.114 mV at a strap end 150 um past its last
       feed. A rail ending at the keep-out drops 0.046 mV to its strap, or 0.186 mV if the strap
       nearest the notch's edge is lost. Every row segment where cells can stand is at least 57.8 um long (between the
       keep-out and ``u_cir1``'s halo), so it crosses a strap of each net, since the pairs repeat
       every 37.8 um. This holds for the strip under the notch, the west pocket and the east wing,
       against the limit of 32.4 mV.
     - ``nw_geometry.py``, case 6
     - fits

Not checked: the places of the bank and of the readers, which the plan leaves to placement and
which are taken here as the middle of their regions; the logic of ``u_mem`` and of the readers,
which the register-to-register figures leave out; detours, vias, coupling and sign-off's
extraction; hold and the fast corner; the order of the pins within each group, for which the
whole span was taken; and the IR drop by analysis, of which only the estimates above were made.

Review of the cost-down derivative's plan
-----------------------------------------

The specification's section *Cost-down derivative with 512-word CIR memories* (commit d37a6bf)
was reviewed against the requirements alone, with the kit's Liberty and LEF views to check its
figures. No other section, no RTL and no layout was read. Cases were worked with OpenSTA on small
netlists of the kit's cells and the 512x32 macro (ideal and propagated clocks, 5% OCV), with a
cycle model of the section's arbitration (``tests/review/cir512_arbitration.py``) and with the
outline's arithmetic. The model takes the finder's read schedule as the compare cycles imply it,
antenna ``a`` of tap ``t`` in cycle ``2W + 10 + 6t + a``, and ``W = 24``. The fixes are in the
section as of the commit that adds this table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - An unload run on ``u_cir01`` beginning at each cycle ``k`` of a finder tap. The compare
       delay is ``W`` for ``k`` = 0 or 1 and ``W - ((0 - k) mod 6)`` otherwise (24, 24, 20, 21,
       22, 23), where mainline gives 24, 19, 20, 21, 22, 23. The section gave the outcome but
       not the read cycle of each antenna, so no expectation could be written from it.
     - medium
     - The section states the read cycle ``2W + 10 + 6t + a``, the order and the delay formula
       for both memory sets.
     - ``finder_compare_cycles`` in the model, whose unit test holds every run start of both
       memory sets to the delay table (``make model-test``); the bench's ``floor_stall`` and
       ``pair_stall`` runs on the derivative at both clocks
     - closed
   * - C2
     - ``pair_stall`` with an odd reference antenna (``r = 1``, pair 0, read first). Mainline then
       waits at ``r`` in the same tap, so the difference is one cycle, not the wait to the next
       tap that the section claimed.
     - medium
     - The section gives both parities. The case takes ``r = 0``, where the difference is
       ``W`` against ``W - 5``.
     - The bench's ``pair_stall`` run: tap 22's compare in cycle 226, not 202
     - closed
   * - C3
     - AHB read of antenna 1 during the finder's reads of antennas 0 and 1: granted two cycles
       later at most. Checked, but the cycle from which the wait counts was not defined.
     - low
     - The wait counts from the cycle in which the bridge's request reaches ``u_mem``.
     - None needed beyond C4
     - closed
   * - C4
     - AHB read of antenna 0 reaching ``u_mem`` as the finder reads antenna 0, and an unload of
       antenna 0 starting two cycles later: the grant comes ``W + 4`` cycles after the request
       (28 at ``W = 24``), not the "about ``W + 2``" of the section.
     - high
     - The section and the interface specification state at most ``W + 4`` cycles, then 3 for
       data, with this case.
     - The derivative's bench times every CIR read against its SRAM grant and holds it to
       ``W + 4`` cycles (longest seen 26 of 28); the model's unit test gives ``W + 2`` and
       ``W + 4`` for the two memory sets
     - closed
   * - C5
     - One read data register serves two antennas, so the finder's word of antenna 0 is held for
       one cycle before antenna 1's replaces it.
     - medium
     - The section states that each reader takes its word in the cycle it is valid, three cycles
       after the grant, as mainline's units do.
     - The derivative's bench at both clocks, with each antenna read through AHB while the
       finder holds its SRAM and each pair's window read during an unload
     - closed
   * - C6
     - An unload of the reference's pair in the next frame during the drift corrector's reads of
       the reference: a new refusal in the derivative, whose effect was not stated.
     - medium
     - The section states it: each refused cycle delays that read and the record by one.
     - Not covered by a bench case; listed as a weakness
     - open
   * - C7
     - Segments at the shortest period (``2W + 6``) bring the next frame's slots 0 and 1 into the
       ``7W + 2`` span, so more than slot 7 can move compares.
     - medium
     - The section states that the rule applies to every segment in the span.
     - The bench's compare cycles follow every segment close (``floor_segment_closes``)
     - closed
   * - C8
     - Two frames' post-processing overlapping with short segments.
     - medium
     - Mainline's rule applies unchanged (interface specification, *Conflicts*: post-processing
       of a frame and the frame two starts later). No change.
     - None
     - closed
   * - C9
     - The latency formula was stated as exact beside a rule that delays the record.
     - low
     - The section adds one cycle for each refused read where segments are short enough.
     - None
     - closed
   * - C10
     - AHB read of an antenna while it is unloaded.
     - low
     - Mainline's rule for a CIR read of the frame being written applies; the section says so.
     - None
     - closed
   * - C11
     - Liberty figures: the 256x32 column was not at the stated conditions (1.84 ns fast), the
       read register's cell was not named.
     - low
     - Both columns from the same script at the same conditions; the cell is named.
     - ``tests/review/cir512_sram.tcl``
     - closed
   * - C12
     - The window -1.8 to -0.9 ns at both corners is empty for a real tree: a buffered offset at
       the fast corner is about 0.43 times the slow one, so a tree at -1.34 ns slow sits at
       -0.55 ns fast and fails the fast bound while every path passes.
     - high
     - A window per corner: slow -1.8 to -0.9 ns, fast -1.8 to 0.0 ns. The hook measures at the
       slow corner.
     - ``make LAYOUT=cir512 targets`` at both clocks (run record *Targets of the cost-down
       chip*): -1.414 to -1.739 ns slow, -0.614 to -0.755 ns fast; ``make sram-window-check``
     - closed
   * - C13
     - The worst macro input for hold is ``A_DIN`` and ``A_ADDR``, not ``A_MEN``.
     - medium
     - Rows for ``A_DIN`` and ``A_ADDR`` hold added to the section's table.
     - ``tests/review/cir512_sram.tcl``
     - closed
   * - C14
     - Derate on unshared clock branches: ``0.05 (2 d_m + |o|)``, about 0.075 ns at -0.9 ns,
       within the 0.17 ns quoted from mainline.
     - low
     - The section gives the formula.
     - None
     - closed
   * - C15
     - The tree needs at least ``|o| + d_m`` of latency below the macro's tap to its read
       registers, 1.65 ns for -1.35 ns, and the section gave no fallback if it is shallower.
     - medium
     - The section states the need and the fallback: the highest level, then delay on the read
       registers' branch alone.
     - Run record *Trial of the cost-down chip's layout*: no level reached -1.35 ns, so the
       fallback was taken, one delay cell in front of each 512-word read gate (-1.36 to
       -1.68 ns at the slow corner on the global routes)
     - closed
   * - C16
     - Macro area 380,859.5 um2. Checked.
     - none
     - None
     - None
     - closed
   * - C17
     - 54% over the die's L against 54% over the core's L: over the core's L the die would exceed
       2,500,000 um2 by 51,453 um2.
     - high
     - The section counts over the die's L as mainline's check does, and gives the cell area the
       die limit allows (631,640 um2 at 54%).
     - Trial: ``make LAYOUT=cir512 floorplan-check``, 54.2% at the start, die 2,423,356 um2
     - closed
   * - C18
     - The west wing's core width is 905.28 um, and the gap between the north macros was not
       stated.
     - medium
     - The section states the 20.16 um shared-halo gap and the 32 um left before the keep-out.
     - Trial: the floorplan hook's halo checks and the placed check, ``u_cir23``'s halo
       31.8 um short of the keep-out
     - closed
   * - C19
     - Pin spans: the notch and south spans fit; the west span had no coordinates.
     - low
     - The section gives the west span, about 597 to 727 um, and the pins in a table.
     - Trial: the placed check's pin spans, west pins at y = 592.62 to 722.82 um
     - closed
   * - C20
     - The 2,500,000 um2 die limit and the memory set are not in the requirements.
     - low
     - They are the cost-down chip's locked limits (``signoff/lory_aoa_cir512*.limits.toml``).
     - Sign-off's lock check
     - closed
   * - C21
     - Symbols and figures taken from mainline's sections (``L``, ``m``, ``A``, ``o``) were
       not restated.
     - low
     - No change: the section cites the sections that define them.
     - None
     - closed
   * - C22
     - The fast corner pairs the SRAMs' -55 C views with the cells' -40 C ones.
     - low
     - Stated in the section.
     - None
     - closed
   * - C23
     - A 512-word macro's power density is about 65% higher than a 256-word one's, and the grid
       was taken from mainline without a check.
     - medium
     - The section asks for sign-off's IR drop check on the derivative's own grid.
     - Sign-off's IR drop check on the chip's own grid: 0.040% (150 MHz) and 0.036% (133 MHz)
       of the 3% (run record *Release 1.7*)
     - closed
   * - C24
     - "Without the define every file elaborates exactly as before" had no check.
     - medium
     - Mainline's synthesized netlist is compared with release 1.6's at each change of the RTL
       and in the release run.
     - Mainline's netlist SHA-256 ``63b3ad351fa160b7`` before and after the RTL commit 86db02c
     - closed
