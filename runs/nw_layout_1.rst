Derivative layout
=================

The derivative layout is the trial's layout (run record *Trial of the derivative layout*), routed
from the scripts of commit 4ae01e3 with nothing changed after the trial. Its final DEF has SHA-256
``909884912b7d03e6``. It was judged in three steps: sign-off's checks under both derivative
configurations without the release-only groups, ``make LAYOUT=nw targets`` at both clocks, and a
whole run of each configuration with the record.

Sign-off's checks
-----------------

``signoff run signoff/lory_aoa_nw.toml --only ... --out build/signoff/dev_lory_aoa_nw`` and the same
for ``signoff/lory_aoa_nw_150.toml`` ran every check but coverage, mutants, rebuilt, faults and
record on commit 4ae01e3's layout (configurations of commit 51e19ba, 5 threads each, side by side,
about 45 minutes). Both passed 27 checks with frozen and levels not applicable. This is not a
release run, so DRC ran the kit's extra rules as well: 862 KLayout rules, 0 markers.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 615 s
   PASS  clocks       16 of 16 items passed, 1073 s
   PASS  ir           2 of 2 items passed, 1412 s
           note: static, with ideal supplies: VDD at the 341 points of power.sources; VSS at the 302 points of power.sources
   PASS  drc          3 of 3 items passed, 2437 s
   SIGNOFF PARTIAL lory_aoa_nw (not signed off): 27 passed; not applicable: frozen, levels; not run: coverage, mutants, rebuilt, faults, record

Beside mainline's release 1.5 figures (run record *Release 1.5*; its layout is release 1.4's), with
setup at the slow corner and hold at the fast corner:

=========================================  =====================  =====================  =====================  =====================
Figure                                     Derivative, 150 MHz    Mainline, 150 MHz      Derivative, 133 MHz    Mainline, 133 MHz
=========================================  =====================  =====================  =====================  =====================
Setup, ``func``                            +0.522 ns              +0.213 ns              +1.373 ns              +1.064 ns
Hold, ``func``                             +0.032 ns              +0.047 ns              +0.032 ns              +0.047 ns
Setup, ``shift``                           +1.812 ns              +2.021 ns              +2.663 ns              +2.872 ns
Hold, ``shift``                            +0.032 ns              +0.047 ns              +0.032 ns              +0.047 ns
``scan_en`` endpoints, setup / hold        5,163, +1.812 /        5,163, +2.021 /        5,163, +2.663 /        5,163, +2.872 /
                                           +0.190 ns              +0.199 ns              +0.190 ns              +0.199 ns
Power on the workload, typical corner      23.06 mW               23.00 mW               20.66 mW               20.61 mW
Static IR drop, worst rail                 0.046% (0.555 mV)      0.067% (0.81 mV)       0.041% (0.493 mV)      0.060% (0.72 mV)
Clock slew at the register pins, typical   68.0 ps                63.9 ps                68.0 ps                63.9 ps
Standard-cell area                         690,798 um2            691,410 um2            same                   same
Wire length                                2,204,101 um           2,242,020 um           same                   same
=========================================  =====================  =====================  =====================  =====================

The worst setup path at both clocks is in the search's products (``u_search/square_first`` to
``u_search/power[31]``), as in mainline, with 0.31 ns more in hand. The worst hold path is an SRAM
input, ``u_cir3/data_pin[23]`` to ``A_DIN[23]`` at the fast corner, where mainline's is
``u_cir1``'s ``A_ADDR[2]``. The IR drop's worst point on ``VDD`` is the clock buffer at the pin,
(16.1, 174.4) um, fed by the chip's straps at the end of the west straps below the notch.

``make LAYOUT=nw scan-enable-paths`` (sign-off parasitics of these runs, one corner per session)
found the 5,163 endpoints of ``scan_en`` in shift mode: 5,049 scan flops on ``clk``, 35 clock gate
test enables and 79 chain 8 flops on ``hclk``, as in mainline. The worst setup is at
``u_bank/g_tap[21].u_tap/accumulator_q[12]``, since ``scan_en`` enters on the west edge about
1.5 mm from the bank (mainline's pin stands beside it), and the worst hold at
``u_bridge/copy_data[17]``.

Targets at both clocks
----------------------

``make LAYOUT=nw targets`` at 6.667 and 7.518 ns, on the sign-off runs above (folders
``build/targets_nw_dev_150`` and ``build/targets_nw_dev``), printed ``PASSED: 0 targets missed or
unread`` both times. The notched quarter is the north-west one (``--notch north-west``).

=============================================  =======================  =======================
Target (slow corner unless named)              Derivative               Mainline, release 1.5
=============================================  =======================  =======================
Utilization over the L, floorplan / routed     54.7% / 58.16%           54.7% / 58.19%
Notched quarter                                nothing of ours in       nothing of ours in
                                               (0, 680.40) to           (951.36, 680.40) to
                                               (951.36, 1360.80)        (1902.72, 1360.80)
Tap accumulate, setup slow / fast, 150 MHz     +0.885 / +4.180 ns       +0.607 / +4.098 ns
Tap accumulate, hold slow / fast               +0.611 / +0.214 ns       +0.621 / +0.222 ns
Clock gate enables, setup 150 MHz / hold fast  +1.700 / +0.318 ns       +1.472 / +0.300 ns
``clk`` mean latency, slow / fast              1.763 / 0.788 ns         1.570 / 0.680 ns
``clk`` skew, slow / fast                      0.209 / 0.074 ns         0.187 / 0.081 ns
Port registers off the mean, slow / fast       0.048 / 0.013 ns         0.038 / 0.026 ns
SRAMs from their read registers, slow          -0.467 to -0.376 ns      -0.478 to -0.370 ns
SRAMs from their read registers, fast          -0.187 to -0.151 ns      -0.190 to -0.155 ns
=============================================  =======================  =======================

The skew budget is 0.267 ns at 150 MHz and 0.301 ns at 133 MHz, the latency budget 2.25 ns and
the read window -1.0 to 0.0 ns. The trunk from the west edge costs 0.19 ns of mean latency over
mainline's at the slow corner, and the skew is 0.022 ns higher. ``make LAYOUT=nw
grade-paths-routed`` on the 150 MHz run's parasitics put the worst SRAM read at +0.527 ns
(``u_steer0``; mainline +0.561 ns at ``u_cir5``) and the worst SRAM write at +4.573 ns.

Whole runs with the record
--------------------------

``signoff run signoff/lory_aoa_nw.toml -j 6 --record`` and the same for
``signoff/lory_aoa_nw_150.toml``, side by side on commit ec7c541 (release 1.6's views committed and
named in ``[[rebuilt]]``), took 45 minutes and gave SIGNOFF PASS under both configurations:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  crossings    10 of 10 items passed, 286 s
   PASS  mutants      2 of 2 items passed, 2062 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2348 s
   PASS  faults       11 of 11 items passed, 356 s
           note: 2 faults are planted only at a release
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lory_aoa_nw: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS lory_aoa_nw_150: 31 passed; not applicable: frozen, levels, record

The figures equal those of the first runs. Coverage is 99.9% of lines and 98.2% of branches and
the mutants 29 of 30 and 17 of 20, as in mainline's runs, since the design and bench are the same.
The eleven faults planted outside a release passed in both, among them the derivative's own:
``placed_pin_wrong_edge`` (``scan_in[0]`` moved to the east edge fails ``pins_clock_reset_scan``),
``placed_cell_in_notch`` and ``routed_cell_in_notch`` planted in the north-west quarter, and
``abstract_without_pin`` on ``lory_aoa_nw.lef``. The comparison with the released abstract is
mainline's alone, since the derivative has no earlier release. The record rows of
``lory_aoa_nw`` and ``lory_aoa_nw_150`` in ``runs/signoff.csv`` are this run's.
