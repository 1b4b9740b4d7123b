Runs
====

One row per layout run that decided something. Slack is in ns: setup at the slow corner
(1.08 V, 125 C), hold at the fast corner (1.32 V, -40 C, SRAMs at -55 C). Before the clock tree
the clocks are ideal, and hold is not repaired yet. Area is standard-cell area in um2 (no
fill), with utilization of cells and SRAMs over the L-shaped area. Each run's record names the
commit of its scripts.

===============  =========================  ======  ====  ======  ========  ===  =================  =======
Record           Stage reached              WNS     TNS   Hold    Overflow  DRC  Area, util.        Commit
===============  =========================  ======  ====  ======  ========  ===  =================  =======
sizing           synthesis, 24 taps         n/a     n/a   n/a     n/a       n/a  535,253 (no scan)  f460bd6
placement_1      placement, 32 taps         +0.705  0     -0.667  n/a       n/a  not read, 55.5%    c4660c3
placement_1      placement, 24 taps         +0.410  0     -0.666  n/a       n/a  633,454, 55.2%     371b6af
cts_1            clock tree, repair         +0.815  0     +0.100  n/a       n/a  659,456, 56.5%     6ac93f3
route_1          global route               +0.944  0     +0.101  0         n/a  661,782, 56.7%     6ac93f3
final_1          detailed route, extracted  +0.968  0     +0.053  0         0    661,821, 56.7%     6ac93f3
signoff_1        whole sign-off, 2 fails    +0.908  0     +0.037  n/a       0    661,821, 56.7%     6ac93f3
signoff_2        routed, clocks fail        +0.804  0     +0.088  0         0    not read           ab204b1
signoff_2        release, SIGNOFF PASS      +0.784  0     +0.049  0         0    661,548, 56.7%     7a3e28a
signoff_3        whole run, notch missed    +0.784  0     +0.049  0         0    661,548, 56.7%     d590027
signoff_3        whole run, views stale     +0.712  0     +0.058  0         0    663,860, 56.8%     e5adc5e
release_1        release 1.0, SIGNOFF PASS  +0.712  0     +0.058  0         0    663,860, 56.8%     17784b9
eco_1            ECO trial, draft patch     -0.043  n/a   +0.069  n/a       0    not read           scratch
eco_1            ECO whole run, SIGNOFF     +0.713  0     +0.058  0         0    666,251, 56.9%     0bbf367
                 PASS
release_2        release 1.0, SIGNOFF PASS  +0.712  0     +0.058  0         0    663,860, 56.8%     ddb07ac
release_2        release 1.1 ECO, SIGNOFF   +0.713  0     +0.058  0         0    666,251, 56.9%     ddb07ac
                 PASS
base_1           spares on 1.1's RTL, some  +0.668  0     +0.048  n/a       n/a  665,232, 56.8%     9897189
                 checks
base_1           gates, whole run, record   +0.414  0     +0.075  0         0    675,270, 57.4%     6ab5300
                 and two targets fail
base_1           gates, whole run, SIGNOFF  +0.555  0     +0.062  0         0    675,465, 57.4%     4361548
                 PASS
release_3        release 1.2, SIGNOFF PASS  +0.555  0     +0.062  0         0    675,465, 57.4%     7c458af
eco_2            ECO trial, frozen only     +0.605  0     +0.076  0         0    not read           scratch
eco_2            ECO whole run, 1 fail      not     n/a   n/a     0         n/a  675,465, 57.4%     b2d955f
                 (electrical)               read
eco_2            ECO whole run, SIGNOFF     +0.485  0     +0.062  0         0    675,465, 57.4%     c4a54af
                 PASS
release_4        release 1.2, SIGNOFF PASS  +0.555  0     +0.062  0         0    675,465, 57.4%     c52ecc2
release_4        release 1.3 ECO, SIGNOFF   +0.485  0     +0.062  0         0    675,465, 57.4%     c52ecc2
                 PASS
grade150_1       placement, 6.667 ns        -0.605  -32   -0.654  n/a       n/a  648,881, 56.0%     12da1d8
grade150_1       placement, 7.518 ns        +0.662  0     -0.661  n/a       n/a  645,889, 55.8%     12da1d8
grade150_1       clock tree, 6.667 ns       -0.069  -.5   +0.100  n/a       n/a  673,365, 57.3%     12da1d8
grade150_1       clock tree, 7.518 ns       +0.412  0     +0.100  n/a       n/a  669,549, 57.1%     12da1d8
grade150_1       sessions on 6.667 ns tree  -0.206  n/a   -0.027  n/a       n/a  673,365, 57.3%     ab15806
bench_2          bench at 6.667 ns, 15 of   n/a     n/a   n/a     n/a       n/a  n/a                3678130
                 16
bench_2          bench at 6.667 and 7.518   n/a     n/a   n/a     n/a       n/a  n/a                1f8d395
                 ns, 16 of 16 each
bench_2          bench, bit 6 exact in      n/a     n/a   n/a     n/a       n/a  n/a                08b1cc2
                 searches, 16 of 16 at
                 both clocks
gates_1          gate checks, 12 of 12      n/a     n/a   n/a     n/a       n/a  n/a                345d581
                 runs with 1.3's function
mainline_1       whole run, 133 MHz,        +0.502  0     +0.084  0         0    675,595, 57.4%     bf11f04
                 SIGNOFF FAIL (clocks)
grade150_2       clock tree, SRAM clocks,   +0.403  n/a   +0.006  n/a       n/a  not read           226da0c
                 6.667 ns
grade150_2       sign-off of the grade,     +0.429  0     +0.043  0         0    668,610, not read  deef18c
                 29 passed, 2 fail
grade150_2       routed, RTL fixes, flow's  +0.479  0     +0.069  0         0    not read           79fb0da
                 report
base_2           whole run, start util.     +0.686  0     +0.049  0         0    684,370, 57.8%     79fb0da
                 missed, faults fail
base_2           whole run, SIGNOFF PASS,   +0.548  0     +0.054  0         0    692,310, 58.2%     2500924
                 skew target missed
base_2           checks with figures and    +0.213  0     +0.047  0         0    691,410, 58.2%     3d893b9
                 targets, all pass
release_5        release 1.4, 150 MHz,      +0.213  0     +0.047  0         0    691,410, 58.2%     e8910ad
                 SIGNOFF PASS
release_5        release 1.4, 133 MHz,      +1.064  0     +0.047  0         0    691,410, 58.2%     e8910ad
                 SIGNOFF PASS
gates_2          gate checks with the gap   n/a     n/a   n/a     n/a       n/a  n/a                c0d716e
                 rule, 12 of 12
scan_en_1        timing of shift with       +0.213  0     +0.047  0         0    691,410, 58.2%     a2c0bcc
                 scan_en, 150 MHz, 8 pass
equiv_1          equivalence of the         n/a     n/a   n/a     n/a       n/a  n/a                175ef94
                 release netlists, proved
release_6        whole run with record,     +0.213  0     +0.047  0         0    691,410, 58.2%     fa7e9d8
                 crossings of shift fail
release_6        release 1.5, 150 MHz,      +0.213  0     +0.047  0         0    691,410, 58.2%     9130409
                 SIGNOFF PASS
release_6        release 1.5, 133 MHz,      +1.064  0     +0.047  0         0    691,410, 58.2%     9130409
                 SIGNOFF PASS
nw_trial_1       derivative, placement      -0.643  -252  -0.659  n/a       n/a  670,237, 57.1%     4ae01e3
nw_trial_1       derivative, clock tree     +0.219  0     +0.100  n/a       n/a  689,147, 58.1%     4ae01e3
nw_trial_1       derivative, routed         +0.510  0     +0.056  0         0    690,798, 58.2%     4ae01e3
nw_layout_1      derivative, 150 MHz, 27    +0.522  0     +0.032  0         0    690,798, 58.2%     4ae01e3
                 checks, extra DRC rules
nw_layout_1      derivative, 133 MHz, 27    +1.373  0     +0.032  0         0    690,798, 58.2%     4ae01e3
                 checks, extra DRC rules
nw_layout_1      derivative, whole runs     +0.522  0     +0.032  0         0    690,798, 58.2%     ec7c541
                 with record, SIGNOFF PASS
release_7        release 1.6, mainline,     +0.213  0     +0.047  0         0    691,410, 58.2%     05e761a
                 150 MHz, SIGNOFF PASS
release_7        release 1.6, mainline,     +1.064  0     +0.047  0         0    691,410, 58.2%     05e761a
                 133 MHz, SIGNOFF PASS
release_7        release 1.6, derivative,   +0.522  0     +0.032  0         0    690,798, 58.2%     05e761a
                 150 MHz, SIGNOFF PASS
release_7        release 1.6, derivative,   +1.373  0     +0.032  0         0    690,798, 58.2%     05e761a
                 133 MHz, SIGNOFF PASS
cir512_trial_1   cost-down, placement       -0.730  -63   -0.662  n/a       n/a  639,919, 56.2%     e5b7d8c
cir512_trial_1   cost-down, global route,   +0.053  0     +0.100  0         n/a  663,675, 57.5%     e7a7a54
                 first run
cir512_trial_1   cost-down, clock tree      +0.084  0     +0.101  n/a       n/a  664,895, 57.5%     e5b7d8c
cir512_trial_1   cost-down, global route    +0.360  0     +0.102  0         n/a  665,332, 57.6%     e5b7d8c
targets512_1     cost-down, targets, 150    +0.646  0     +0.073  0         0    665,408, 57.6%     7b8e259
                 MHz, all pass
targets512_1     cost-down, targets, 133    +1.497  0     +0.073  0         0    665,408, 57.6%     7b8e259
                 MHz, all pass
cir512_layout_1  cost-down, routed          +0.379  0     +0.083  0         0    665,410, 57.6%     b0627b6
cir512_layout_1  cost-down, 150 MHz, whole  +0.646  0     +0.073  0         0    665,410, 57.6%     12a14ff
                 run, crossings fail
cir512_layout_1  cost-down, 133 MHz, whole  +1.497  0     +0.073  0         0    665,410, 57.6%     12a14ff
                 run, crossings fail
release_8        release 1.7, cost-down,    +0.498  0     +0.074  0         0    661,064, 57.3%     4ad4fa6
                 150 MHz, SIGNOFF PASS
release_8        release 1.7, cost-down,    +1.349  0     +0.074  0         0    661,064, 57.3%     4ad4fa6
                 133 MHz, SIGNOFF PASS
cir512_layout_1  cost-down, routed, rst_n   +0.293  0     +0.089  0         0    661,064, 57.3%     cf86cd2
                 term moved
cir512_layout_1  cost-down, 150 MHz, whole  +0.498  0     +0.074  0         0    661,064, 57.3%     e8bc4f9
                 run, SIGNOFF PASS
cir512_layout_1  cost-down, 133 MHz, whole  +1.349  0     +0.074  0         0    661,064, 57.3%     e8bc4f9
                 run, SIGNOFF PASS
===============  =========================  ======  ====  ======  ========  ===  =================  =======

The bench_2 rows are runs of the bench alone (``make bench-150`` and ``make bench``), and the
gates_1 and gates_2 rows are ``make gate-checks``, with no layout. The scan_en_1 row is
sign-off's timing group alone on release 1.4's layout, whose shift mode now times ``scan_en``
(+2.021 ns of setup there). The equiv_1 row is the equivalence runs of the synthesized, placed
and final netlists of release 1.4 against the RTL, rebuilt byte-equal, with no layout run.

The targets512_1 rows are ``make LAYOUT=cir512 targets`` on sign-off's own extraction of the
cost-down chip's routed layout, whose whole runs failed checks that the targets do not read.

The cir512_trial_1 rows are the flow's own reports on the cost-down chip's layout at 6.667 ns.
The first run's SRAM clocks had neither repeaters nor read delay.
Its placed WNS is a 512-word read, timed with the macro and its read registers clocked together
before the tree, and the 96 read data registers of those reads carry -60.3 ns of its TNS.

The CTS row's worst setup endpoint is a crossing bound from ``scan_mode``, which the flow's
constraints leave free; the worst register-to-register path there has +0.962 ns.

The grade150_1 rows are the flow's own reports on the trial of the 150 MHz grade and its
comparison at 7.518 ns (TNS -32.224 and -0.472 ns at 6.667 ns), under the flow's SDC, which times
the shift paths of ``scan_en`` and ``scan_mode`` at the functional clock. Under the functional
constraints alone the same layouts read +0.140 and +0.786 ns placed, and -0.206 and +0.416 ns
after the tree.

The grade150_1 row of commit ab15806 is the targets' timing sessions on the trial's clocked layout
at 6.667 ns, with placement parasitics, under ``func``. They measured the SRAM clock pins against
their own read registers (+0.103 to +0.381 ns at the slow corner, against 0.190 ns allowed).

The eco_2 trial row is the flow's final report on the ECO layout that kept Metal5 and above,
before the fanout fix; its whole-run row stopped being read at the electrical failure. The last
eco_2 row is sign-off's own extraction.

The eco_1 trial row is the flow's final report on the first ECO layout, of the draft RTL patch
and an earlier edit step in a scratch copy. The fixes it led to were committed in 91db73d. The signoff_1, release, signoff_3,
release_1, release_2, release_3, release_4, base_1, the second eco_1 and the last eco_2 rows are sign-off's own extraction (maximum RC
at the slow corner, minimum at the fast); the other rows are the flow's. The ab204b1 row is the
flow's final report on the layout whose sign-off clocks check failed (run record *Release run of
make signoff*).

The base_2, release_5, release_6, nw_layout_1, release_7 and release_8 rows are sign-off's own extraction at
6.667 ns unless marked 133 MHz. The cir512_layout_1 rows marked 150 or 133 MHz are sign-off's own
extraction at that clock, and its routed rows are the flow's final report at 6.667 ns. The
grade150_2 rows are the flow's, except the sign-off row of commit deef18c.
