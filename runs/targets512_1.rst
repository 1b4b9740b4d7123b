Targets of the cost-down chip
=============================

``make LAYOUT=cir512 targets`` holds the cost-down chip's routed layout to the targets that
sign-off does not measure, as ``make targets`` holds mainline's (specification, section *Targets
that sign-off does not measure*). We ran it at 7.518 and 6.667 ns on the chip's routed layout
(final DEF sha256 ``460e461d``, synthesized netlist ``ac501cc7``) with the parasitics, Liberty
and reports of the whole sign-off runs of both of its configurations, with the scripts of commit
7b8e259 and four timing sessions of one thread each. Both sign-off runs ended SIGNOFF FAIL, on
crossings, frozen, levels and record, none of which the targets read. Every target passed at
both clocks.

What the chip is held to
------------------------

The step takes ``--plan cir512`` and the chip's limits file. What differs from mainline:

=================================  ===============================================  =====================
Target                             Cost-down chip                                   Mainline
=================================  ===============================================  =====================
SRAM clock pins                    5                                                8
Read window, 512-word SRAMs        Slow -1.8 to -0.9 ns, fast -1.8 to 0.0 ns        n/a
Read window, other SRAMs           -1.0 to 0.0 ns (steering)                        -1.0 to 0.0 ns
Skew of ``clk``                    Over the registers other than the 96 read data   Over every register
                                   registers of the 512-word SRAMs
Routed utilization over the L      At most 63.4%                                    At most 61.7%
Die area                           At most 2,500,000 um2 (limits file's goal)       n/a
=================================  ===============================================  =====================

The routed bound is derived as mainline's. The five macros with a 40 um channel on the pin side
and 20 um halos take 3 x 456.64 x 251.34 + 2 x 636.48 x 178.78 = 571,895 um2 of the die's L of
1,817,517 um2. A density of 62% in the rest leaves 772,285 um2 for cells, which with the SRAMs'
380,859 um2 is 63.4% of the L.

The timing sessions find the 96 registers as the registers that the 512-word macros' data outputs
reach (``TAP_LATE_READS`` names the macro), and the step fails unless there are exactly 32 per
wrapper on ``clk`` and none on ``hclk``. The mean latency and the port registers count from the
mean over every register, the 96 among them. Sign-off's clock arrival counts them too: it equals
that mean (1.6006 ns at the slow corner), while the mean without them is 1.591 ns, 10 ps off, more
than the 5 ps within which the two must agree. Mainline's budgets for latency and port registers
therefore stand as they are.

Results
-------

Both clocks time the same layout and parasitics, so the clock figures are the same at both, and
only the bounds that follow the period differ:

==============================================  =====================  =====================  ==============
Figure                                          Slow corner            Fast corner            Bound, 133/150
==============================================  =====================  =====================  ==============
``clk`` mean latency, 4,821 registers           1.601 ns               0.690 ns               2.25 ns
Same, without the 96 read registers             1.591 ns               0.686 ns               n/a
``clk`` skew, 4,725 registers                   0.124 ns               0.046 ns               0.301/0.267 ns
``clk`` skew, all 4,821 registers               0.706 ns               0.310 ns               not held
``clk`` port registers off the mean (148)       0.048 ns               0.020 ns               0.150/0.133 ns
SRAM clock pins from the register mean          -1.113 to -0.398 ns    -0.479 to -0.168 ns    +0.226/+0.200
``hclk`` mean, skew, port registers (79, 77)    0.757, 0.016, 0.010    0.326, 0.008, 0.004    6.0, 0.8, 0.4
==============================================  =====================  =====================  ==============

The read registers of the 512-word macros arrive at 1.901 to 2.244 ns at the slow corner, against
1.538 to 1.662 ns for the others. Each macro's offset :math:`o` from its latest to its earliest
read register:

============  ===================  ===================  ==========================
SRAM          Slow corner          Fast corner          Window, slow / fast
============  ===================  ===================  ==========================
``u_cir01``   -1.418 to -1.414 ns  -0.631 to -0.629 ns  -1.8 to -0.9 / -1.8 to 0.0
``u_cir23``   -1.739 to -1.690 ns  -0.755 to -0.734 ns  -1.8 to -0.9 / -1.8 to 0.0
``u_cir45``   -1.496 to -1.453 ns  -0.632 to -0.614 ns  -1.8 to -0.9 / -1.8 to 0.0
``u_steer0``  -0.452 to -0.408 ns  -0.183 to -0.159 ns  -1.0 to 0.0
``u_steer1``  -0.460 to -0.422 ns  -0.184 to -0.168 ns  -1.0 to 0.0
============  ===================  ===================  ==========================

``u_cir23``'s latest read register is 61 ps inside the window's lower bound at the slow corner,
the least room of any SRAM. The other targets, at 6.667 and 7.518 ns:

==============================================  ==========================================
Target                                          Figure
==============================================  ==========================================
Logic cells, all cells without the SRAMs        33,361 (+4.3%), 35,163, equal to sign-off's
``WINDOW_TAPS``                                 24 in the RTL and synthesis, 25 bank taps
Spare cells                                     240 in 12 clusters, 108 ties
Utilization over the L, start and routed        54.2%, 57.57% (665,408 um2 of cells)
Die                                             1842.24 x 1315.44 um, 1.400 to 1, 2,423,356 um2
North-east notch                                Nothing of ours
Sessions against sign-off's worst slack         Within 1 ps in every mode and corner
Tap paths, clock gate enables                   Not negative in both modes at both corners
==============================================  ==========================================

Faults
------

Each new target was seen to fail on a planted input, read through the step's ``TARGETS_``
variables at 6.667 ns:

=============================================  ================================================
Damage                                         Fails
=============================================  ================================================
``floorplan_wide.py`` on the final DEF         ``die_area`` (2,908,027 um2), ``aspect_ratio``
``die_narrow.py``, the die a tenth narrower    ``routed_utilization`` (63.96%)
``notch_cell.py`` on the final DEF             ``notch``
``late_other_register.py``                     ``skew_clk_slow_1p08V_125C`` (0.400 ns)
``late_port_register.py``                      ``port_offset_clk_slow_1p08V_125C`` (0.200 ns)
Sessions run without ``TAP_LATE_READS``        ``clock_clk`` and ``clock_hclk``, both corners
=============================================  ================================================

``make sram-window-check`` holds the chip's windows to the specification's and fails them on a
late, an early, an unread and a missing 512-word SRAM at both corners, on an SRAM outside the
plan, and on a steering SRAM 1.01 ns early (16 of 16 checks as wanted).

Mainline and the north-west derivative
--------------------------------------

We rebuilt both layouts from mainline's netlist (sha256 ``63b3ad35``, release 1.6's) and ran
sign-off's size, parasitics, slack and clocks groups under their four configurations. The output
of ``make targets`` at both clocks, 52 lines each, was the same before and after the change for
both layouts, and so were their eight timing session reports.

Not checked
-----------

* The specification gives neither the chip's routed bound of 63.4% nor its die area target in
  section *Targets that sign-off does not measure*. Both stand here and in the script only.
* ``make scan-enable-paths`` reads mainline's SRAM Liberty list on this commit. With the 512x32
  macro's Liberty given on the command line it found 4,929 endpoints of ``scan_en`` on the chip,
  setup +1.939 ns (150 MHz) and +2.790 ns (133 MHz), hold +0.214 ns, every group positive.
* The typical corner, as for mainline.
