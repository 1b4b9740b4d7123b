Sizing by window length
=======================

The window length sets the size of the tap bank, and with it most of the block. We synthesized
the full design at ``WINDOW_TAPS`` 24, 32 and 40 to choose it. The figures come from the
synthesis run of 2026-12-20 (17:39 UTC), on the RTL of commit f460bd6. Each run was made with

.. code-block:: sh

   make synth WINDOW_TAPS=24 SYNTH_DIR=build/synth/taps24

and the same for 32 and 40. Synthesis used the slow corner (1.08 V, 125 C), the functional
constraints (``constraints/func.sdc``) and the technology LEF for its wire estimate. The counts
come from ``reports/units.tsv`` of each run.

Cells and area
--------------

Logic cells leave out buffers and tie cells, as the sign-off size check counts them. Area is
standard-cell area before scan insertion. The eight SRAMs add 438,631 um2 in every run.

=====================  ======  ======  ======  =======  =======  =======
Unit                   Logic cells             Cell area (um2)
---------------------  ----------------------  -------------------------
``WINDOW_TAPS``        24      32      40      24       32       40
=====================  ======  ======  ======  =======  =======  =======
Input stage            78      78      78      3,821    3,823    3,821
Sign history           346     358     376     6,960    7,430    7,930
Tap bank               12,538  16,251  19,771  215,303  274,028  332,921
Unload                 561     562     578     9,400    9,351    9,286
Frame control          1,333   1,345   1,316   21,968   22,065   21,954
Memory access          709     686     672     8,424    8,349    8,122
SRAM wrappers (8)      686     686     686     33,969   33,969   33,969
First-path finder      4,019   4,040   3,957   54,452   54,483   54,120
Drift corrector        3,577   3,573   3,577   52,901   52,894   52,750
Steering search        8,038   8,049   8,004   97,149   96,333   95,959
Record                 198     196     196     4,566    4,614    4,612
Registers              720     710     721     13,704   13,578   13,685
AHB slave              266     271     270     5,753    5,722    5,689
Bridge, clk half       285     293     283     5,996    5,911    5,907
Top level              33      37      40      886      967      974
**Total**              33,387  37,135  40,525  535,253  593,517  651,702
=====================  ======  ======  ======  =======  =======  =======

All cells, buffers and tie cells included, come to 35,428, 39,221 and 42,777. The flip-flops
number 5,038, 5,566 and 6,094. Swapping them for scan flip-flops adds about 14.5 um2 each, so
the cell area after scan is about 0.609, 0.675 and 0.740 mm2. This is an estimate from the
cell areas alone, before placement and repair.

Against the plan's estimate at 32 taps (34,000 cells, 4,300 registers, 0.58 mm2 after scan),
the tap bank matches within 2%, but the post-processing units are larger: the first-path finder
4,040 against 2,500, the drift corrector 3,573 against 2,000 and the steering search 8,049
against 7,000. The unload came out at 562 against 2,900. The SRAM wrappers share a single tie
cell of each polarity in the synthesized netlist, so the tied macro pins that the plan counted
as tie cells are not in these counts; the layout adds them.

Choice of window length
-----------------------

Each tap costs about 450 logic cells, and everything else stays within about 100 cells of
20,850. A block of 32,000 logic cells would therefore need about 21 taps, which is below the
accepted range. We recommend ``WINDOW_TAPS`` = 24, the smallest accepted value and the one
nearest 32,000 cells (33,387, 4% over). At 32 taps the block is 16% over.

Timing at 32 taps
-----------------

Synthesis works to an estimate of the layout (wires, clock tree and port buffers). By that
estimate the register-to-register paths end with no time to spare, and one misses:

==============================================================  ==========
Path                                                            Slack (ns)
==============================================================  ==========
``u_drift/u_cordic/step[2]`` to ``u_drift/u_cordic/x_reg[17]``  -0.008
``u_search/pair_pipe[0]`` to ``u_search/real_a[26]``            0.000
``u_finder/threshold_step[0]`` to ``u_finder/threshold[44]``    0.003
``u_search/pair_pipe[0]`` to ``u_search/real_a[25]``            0.005
==============================================================  ==========

The estimate's worst path overall (-0.48 ns) runs from ``hresetn`` through the scan-mode bypass
of the reset synchronizer in the clk half of the bridge to the reset pins of its handshake
flops. Functional mode cuts it by the case analysis on ``scan_mode``, and synthesis does not
carry that constant through the bypass, so it is no path of either sign-off mode.

Timed with ideal clocks and wires estimated from the cell area, before any repair, the netlist
misses the clock in five units. The worst path of each:

=================  ==========  =================================================================
Unit               Slack (ns)  Path
=================  ==========  =================================================================
Tap bank           -1.248      ``presum_i[1]`` to ``accumulator_i[8]`` of ``u_tap[5]``: the
                               accumulate stage, 35 cells deep
Drift corrector    -1.188      ``u_cordic/step[3]`` to ``u_cordic/x_reg[17]``: the variable
                               shift ``x_reg >>> step`` and the add, 42 cells deep
Steering search    -1.041      ``u_frame/post_beam_shift[3]`` to ``u_search/beam_i[28]``: the
                               beam shift and rounding
Unload             -1.006      ``shift_needed[6]`` to ``cir_write_data[31]``: the rounding shift
First-path finder  -1.002      ``word_power_first`` to ``tap_power[33]``: the 34-bit power sum
                               over the antennas
=================  ==========  =================================================================

The drift corrector also misses at ``u_drift/product[31]`` (-1.169 ns, from
``u_frame/post_mid_slot[1]`` through the reciprocal table select into the shift-and-add of the
SCALE state). Frame control has 0.38 ns to spare, and all other units more than 1.5 ns. Neither
view is a layout. The paths above are the ones to shorten in the RTL, and the tap accumulate
path must close without an exception.

Not run
-------

- No placement or routing was made, so no slack here includes real wires or the clock tree,
  and the accumulate path's slack at the fast corner is not known.
- Hold is not timed in synthesis.
- Equivalence with the RTL was proved for the netlists at 24 taps (the default build, whose
  netlist is the same as that of the 24-tap run) and at 32 taps, not at 40.
