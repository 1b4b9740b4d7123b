Release 1.4
===========

Release 1.4 is commit e8910ad. Its release run was ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=7`` on a clean clone under ``/work`` with an empty ``build/`` (45 min 4 s). It built
the layout once at 6.667 ns, the hand-off views and our own checks, ran both configurations side
by side with the release bars, and then ``make targets`` at both clocks:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  slack        42 of 42 items passed, 409 s
   PASS  clocks       16 of 16 items passed, 772 s
   PASS  drc          3 of 3 items passed, 1223 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  faults       13 of 13 items passed, 278 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=35878 ... cell_area_um2=6.9141e+05 wire_length_um=2.242e+06 power_mw=23 period_ns=6.667 setup_slack_ns=0.21266 hold_slack_ns=0.046558 ...
   SIGNOFF PASS lory_aoa_150: 32 passed; not applicable: frozen, levels
   figures: ... power_mw=20.612 period_ns=7.518 setup_slack_ns=1.0637 hold_slack_ns=0.046558 ...
   SIGNOFF PASS lory_aoa: 32 passed; not applicable: frozen, levels
   PASSED: 0 targets missed or unread

Both configurations passed with nothing pending. The rebuilt check found the eleven committed
views (abstract, Liberty models, the SDCs of both grades) equal to the ones just built, and the
final DEF equals the one of commit 3d893b9 that wrote them (SHA-256 ``7b6c70763cbdacb6``). The
record check compared the figures with ``runs/signoff.csv`` of that layout.

* Bench 16 of 16 under each configuration. The twelve runs took 32.9 s (150 MHz) and 31.4 s
  (133 MHz) of wall time together, by the simulator's own lines, against the 40 s that the
  design description declares.
* Coverage 99.856% of lines (1,389 of 1,391) and 97.97% of branches (531 of 542). Mutants 29 of 30
  (96.7%, at least 85%) and 17 of 20 in control logic (85%, at least 70%), with two more proved
  equivalent. The survivors are the two mutants that act only when a clock gate opens (the clock
  gate checks catch them), the proved ``threshold_busy`` and the listed ``post_busy_seen``.
* Sign-off's RTL check rests 218 of its 16,831 compare points, 34 in the CORDIC (among them the
  new ``turn_x``, ``turn_y`` and ``turn_z``), 61 in the finder and 123 in the search, on 20,000
  random cycles rather than a proof. The first edition of this record put them all in the CORDIC
  (run record *Equivalence of release 1.4's netlists*).
* Planted faults: 13 of 13 under each configuration, among them ``abstract_pin_moved`` (one pin
  moved by a site fails the comparison with 1.3's abstract) and the two faults that only a release
  plants.
* The kit's extra DRC rules, which the release bars leave out, were run on the release build
  afterwards (``signoff run signoff/lory_aoa_150.toml --only drc --out build/signoff/drc_extra``,
  30 min 26 s). It ran 862 rules against the release bars' 590 and gave ``PASS  drc  3 of 3 items
  passed, 1823 s`` with no marker. Density was not checked there either.

Worst paths at 150 MHz after routing
------------------------------------

``make grade-paths-routed`` times the routed layout of commit 3d893b9, which the release run
rebuilt, under ``func`` at 6.667 ns with sign-off's parasitics: setup at the slow corner for the
worst path of every unit and interface. The whole design's +0.213 ns equals sign-off's. Hold at
the fast corner is +0.047 ns at worst, into ``u_cir1``'s address pin.

.. code-block:: text

   group                  slack   start                                        end                                               depth
   Input stage            +2.072  sts_sign[0]                                  u_input/beat_sign[0]$_DFF_PN0_                    2
   Sign history           +2.687  u_input/beat_start$_DFF_PN0_                 u_history/entry[52]$_DFF_PN0_                     14
   Tap bank               +0.607  u_bank/g_tap[2].u_tap/presum_i[0]$_DFF_PN0_  u_bank/g_tap[2].u_tap/accumulator_i[3]$_DFF_PN0_  31
   Tap accumulate         +0.607  u_bank/g_tap[2].u_tap/presum_i[0]$_DFF_PN0_  u_bank/g_tap[2].u_tap/accumulator_i[3]$_DFF_PN0_  31
   Unload                 +0.384  u_unload/shift_needed[3]$_DFFE_PN0P_         u_unload/cir_write_data[28]$_DFF_PN0_             29
   Frame control          +1.154  u_input/beat_start$_DFF_PN0_                 u_frame/post_waiting_last$_DFFE_PN0P_             21
   Memory access          +1.673  u_drift/state[0]$_DFFE_PN0P_                 u_mem/bridge_wait_low$_DFFE_PN0P_                 16
   First-path finder      +0.576  u_finder/aligned_q[9]$_DFFE_PN0P_            u_finder/square_q_cross[16]$_DFFE_PN0P_           25
   Drift corrector        +0.704  u_drift/product[1]$_DFFE_PN0P_               u_drift/phase_sum[31]$_DFFE_PN0P_                 28
   CORDIC                 +0.364  u_drift/u_cordic/step_y[3]$_DFFE_PN0P_       u_drift/u_cordic/x_reg[17]$_DFFE_PN0P_            30
   Steering search        +0.213  u_search/coefficients[15]$_DFF_PN0_          u_search/real_a[25]$_DFFE_PN0P_                   26
   Record                 +1.384  aoa_ready                                    u_record/aoa_record[58]$_DFFE_PN0P_               8
   Register file          +1.581  u_record/record_produced$_DFF_PN0_           u_regs/records_produced[15]$_DFFE_PN0P_           19
   Bridge, clk half       +2.111  u_bridge/copy_address[1]$_DFFE_PP_           u_bridge/bridge_read_data[17]$_DFFE_PP_           14
   AHB slave              +5.273  u_bridge/bridge_read_data[25]$_DFFE_PP_      u_ahb/ahb_rdata[25]$_DFFE_PN0P_                   3
   Reset synchronizer     +5.425  rst_n                                        u_reset/first$_DFF_P_                             6
   SRAM wrappers          +0.561  u_cir5/u_macro                               u_cir5/read_data[30]$_DFF_P_                      2
   SRAM read              +0.561  u_cir5/u_macro                               u_cir5/read_data[30]$_DFF_P_                      2
   SRAM write             +4.432  u_cir4/enable_pin$_SDFF_PP0_                 u_cir4/u_macro                                    3
   Clock gate enables     +1.472  u_drift/state[0]$_DFFE_PN0P_                 u_cir0/u_pin_gate/u_cell                          14
   Inputs rx_*, seg_*     +2.695  rx_data[20]                                  u_input/beat_data[20]$_DFF_PN0_                   3
   Inputs sts_*           +2.072  sts_sign[0]                                  u_input/beat_sign[0]$_DFF_PN0_                    2
   Input aoa_ready        +1.384  aoa_ready                                    u_record/aoa_record[58]$_DFFE_PN0P_               8
   Inputs ahb_*, hresetn  +4.671  hresetn                                      u_bridge/u_fabric_reset/first$_DFF_P_             4
   Inputs scan_in         +2.426  scan_in[0]                                   u_bridge/copy_data[6]$_DFFE_PP_                   3
   Input rst_n            +5.413  rst_n                                        u_ahb/u_core_reset/first$_DFF_P_                  6
   Outputs aoa_*          +1.476  u_record/aoa_record[36]$_DFFE_PN0P_          aoa_record[36]                                    2
   Outputs ahb_*          +8.673  u_ahb/ahb_rdata[19]$_DFFE_PN0P_              ahb_rdata[19]                                     1
   Outputs scan_out       +2.336  u_search/beam_i[24]$_DFFE_PN0P_              scan_out[0]                                       4
   Reset recovery         +3.097  u_reset/third$_DFF_P_                        u_drift/next_align[2]$_DFFE_PN0P_                 15
   Whole design           +0.213  u_search/coefficients[15]$_DFF_PN0_          u_search/real_a[25]$_DFFE_PN0P_                   26

The search's products are the thinnest unit, whose largest stage is a repair buffer (``buf_1``,
0.36 ns into 42 fF), and the CORDIC and the unload follow at +0.36 and +0.38 ns. The SRAM reads
have +0.561 ns, the writes +4.432 ns, and no unit is under +0.2 ns.
