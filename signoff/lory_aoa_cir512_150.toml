# THE COST-DOWN CHIP AT 150 MHZ
# The design of signoff/lory_aoa_150.toml with LORY_CIR512 defined, whose three 512-word CIR
# SRAMs each hold two antennas, with the same modes, crossings and checks, under its own limits
# at the 150 MHz grade's clock.
include = ["signoff/lory_aoa_cir512_150.limits.toml", "signoff/lory_aoa_cir512.power.toml"]
design = "design_cir512_150.json"

[files]
synth = "build/cir512/synth/lory_aoa.v"
def = "build/cir512/flow/lory_aoa_final.def"
gds = "build/cir512/flow/lory_aoa_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_NS = "6.667" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.first", "u_ahb.u_core_reset.first"]
modes = ["func"]
reason = "core reset pin; two-flop synchronizers on clk and on hclk, assertion and release both synchronous"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bridge.u_fabric_reset.first"]
modes = ["func"]
reason = "AHB reset into the clk half of the bridge, through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_request", "u_bridge.bridge_acknowledge"]
reason = "four-phase handshake of the bridge: request and acknowledge, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_write", "u_ahb.bridge_write_data", "u_ahb.bridge_address"]
reason = "holding registers of the hclk half, stable while the request is high; the clk half copies them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.bridge_read_data"]
reason = "read data holding register of the clk half, stable while the acknowledge is high; the hclk half takes it when the synchronized acknowledge rises"

# In shift mode scan_mode bypasses the reset synchronizers, so rst_n and hresetn reach the reset
# pins of both halves directly. With scan_en free there, the search takes it as 0 and finds them.
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift mode; the tester drives rst_n and hresetn straight to the reset pins of both halves and holds them high while it shifts and captures, and the bypass paths are bounded by 16 ns and one clk period"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_trans[0]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "the slave treats bursts as single transfers and needs neither protection nor lock; NONSEQ and SEQ are told from IDLE and BUSY by ahb_trans[1]; no register is wider than 24 bits and steering words take 16"

# GATE CHECKS
# The clock gate checks as a second bench, for the mutation and coverage runs. This build binds
# to every gate cell and compares a free-running copy of the whole design, so it takes the chip's
# three CIR wrappers as they are. LORY_CIR512 comes from the design description.
[[extra_bench]]
top = "lory_aoa_tb"
files = ["tb/lory_ahb_monitor.sv", "tb/lory_aoa_tb.sv", "tests/review/gate_checks.sv"]
inc = ["tb"]
defines = ["GATE_CHECKS_IN_BENCH"]
plusargs = ["+test=markers,antenna"]
timescale = "1ns/1ps"

# HAND-OFF VIEWS
# The chip's abstract, Liberty models of both grades and SDCs of both grades, as make LAYOUT=cir512
# handoff wrote them from its routed layout. A release copies them to lory_aoa_cir512_RELEASE*.

[[rebuilt]]
committed = "handoff/lory_aoa_cir512.lef"
built = "build/cir512/handoff/lory_aoa_cir512.lef"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_slow.lib"
built = "build/cir512/handoff/lory_aoa_cir512_slow.lib"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_fast.lib"
built = "build/cir512/handoff/lory_aoa_cir512_fast.lib"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_150_slow.lib"
built = "build/cir512/handoff/lory_aoa_cir512_150_slow.lib"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_150_fast.lib"
built = "build/cir512/handoff/lory_aoa_cir512_150_fast.lib"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_func_slow.sdc"
built = "build/cir512/handoff/lory_aoa_cir512_func_slow.sdc"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_func_fast.sdc"
built = "build/cir512/handoff/lory_aoa_cir512_func_fast.sdc"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_shift_slow.sdc"
built = "build/cir512/handoff/lory_aoa_cir512_shift_slow.sdc"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_shift_fast.sdc"
built = "build/cir512/handoff/lory_aoa_cir512_shift_fast.sdc"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_150_func_slow.sdc"
built = "build/cir512/handoff/lory_aoa_cir512_150_func_slow.sdc"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_150_func_fast.sdc"
built = "build/cir512/handoff/lory_aoa_cir512_150_func_fast.sdc"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_150_shift_slow.sdc"
built = "build/cir512/handoff/lory_aoa_cir512_150_shift_slow.sdc"

[[rebuilt]]
committed = "handoff/lory_aoa_cir512_150_shift_fast.sdc"
built = "build/cir512/handoff/lory_aoa_cir512_150_shift_fast.sdc"

# FAULTS
# Each of the project's own checks fails on a planted fault.
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py build/cir512/flow/lory_aoa_final.v"
command = "make --no-print-directory LAYOUT=cir512 scan-sim-final"
says = "SCAN SHIFT FAILED"
needs = ["build/cir512/flow/lory_aoa_final.v", "build/cir512/checks/scan/final/scan_chains.svh"]
release = true

[[fault]]
name = "unreset_valid"
patch = "tests/faults/unreset_valid.patch"
command = "make --no-print-directory LAYOUT=cir512 xcheck-four_state"
says = "RESET XCHECK FAILED"

# The placed check holds the chip to its own plan: a cell in the notch, u_cir45 moved 100 um west
# off the core's east edge, and a clock, reset and scan pin moved to the east edge must each fail it.
[[fault]]
name = "placed_cell_in_notch"
build = "python3 tests/faults/notch_cell.py build/cir512/flow/lory_aoa_placed.def build/cir512/flow/lory_aoa_placed.def"
command = "make --no-print-directory LAYOUT=cir512 placed-check"
says = "FAIL placed_notch_cells"
needs = ["build/cir512/flow/lory_aoa_floorplan.def", "build/cir512/flow/lory_aoa_placed.def"]

[[fault]]
name = "placed_macro_off_edge"
build = "python3 tests/faults/macro_off_edge.py u_cir45 build/cir512/flow/lory_aoa_placed.def build/cir512/flow/lory_aoa_placed.def"
command = "make --no-print-directory LAYOUT=cir512 placed-check"
says = "FAIL u_cir45_place"
needs = ["build/cir512/flow/lory_aoa_floorplan.def", "build/cir512/flow/lory_aoa_placed.def"]

[[fault]]
name = "placed_pin_wrong_edge"
build = "python3 tests/faults/pin_east_edge.py build/cir512/flow/lory_aoa_placed.def build/cir512/flow/lory_aoa_placed.def"
command = "make --no-print-directory LAYOUT=cir512 placed-check"
says = "FAIL pins_clock_reset_scan"
needs = ["build/cir512/flow/lory_aoa_floorplan.def", "build/cir512/flow/lory_aoa_placed.def"]

[[fault]]
name = "routed_cell_in_notch"
build = "python3 tests/faults/notch_cell.py build/cir512/flow/lory_aoa_final.def build/cir512/flow/lory_aoa_final.def"
command = "make --no-print-directory LAYOUT=cir512 targets TARGETS_ONLY=outline"
says = "FAIL notch"
needs = ["build/cir512/flow/lory_aoa_floorplan.def", "build/cir512/flow/lory_aoa_final.def"]

[[fault]]
name = "floorplan_too_wide"
build = "python3 tests/faults/floorplan_wide.py build/cir512/flow/lory_aoa_floorplan.def build/cir512/flow/lory_aoa_floorplan.def"
command = "make --no-print-directory LAYOUT=cir512 targets TARGETS_ONLY=utilization"
says = "FAIL floorplan_utilization"
needs = ["build/cir512/flow/lory_aoa_floorplan.def", "build/cir512/flow/lory_aoa_final.def"]

[[fault]]
name = "abstract_without_pin"
build = "python3 tests/faults/drop_abstract_pin.py build/cir512/handoff/lory_aoa_cir512.lef"
command = "make --no-print-directory LAYOUT=cir512 handoff-lef-check"
says = "of the netlist has no pin in the abstract"
needs = ["build/cir512/handoff/lory_aoa_cir512.lef", "build/cir512/handoff/lory_aoa_cir512.v"]

[[fault]]
name = "floor_ignored"
patch = "tests/faults/floor_ignored.patch"
fails = "bench"

# The finder never reports a floor rejection: the floor cases, which expect floor_rejected set,
# fail the bench.
[[fault]]
name = "floor_rejected_ignored"
patch = "tests/faults/floor_rejected_ignored.patch"
fails = "bench"

# A clear of floor_rejected wins over a set in the same cycle: the floor_clear probe's clear in
# the cycle of the set leaves the bit 0.
[[fault]]
name = "floor_clear_wins"
patch = "tests/faults/floor_clear_wins.patch"
fails = "bench"

# floor_rejected is set a cycle after the compare that sets it: the floor_clear probe finds the
# set a cycle after the compare of tap 10, and reads in that cycle find the bit still clear.
[[fault]]
name = "floor_rejected_late"
patch = "tests/faults/floor_rejected_late.patch"
fails = "bench"

[[fault]]
name = "early_core_reset"
patch = "tests/faults/early_core_reset.patch"
fails = "bench"
release = true

# An unload refuses the finder's reads of its own antenna alone, as in mainline: pair_stall's
# compare of tap 22 keeps cycle 202, so its read a cycle later finds floor_rejected set.
[[fault]]
name = "pair_read_granted"
patch = "tests/faults/pair_read_granted.patch"
fails = "bench"

# A bridge read waits for an unload of its own antenna alone: the stall runs' reads of a pair's
# window during its unload get the SRAM at once and return the word being written.
[[fault]]
name = "pair_bridge_granted"
patch = "tests/faults/pair_bridge_granted.patch"
fails = "bench"

# The finder and the CIR read port leave their reset two cycles after the rest of the core, so the
# finder loads the word of a read that the reset cut at the macro. Mainline's patch applies to the
# chip's RTL unchanged. The bench passes, and the gate checks' gap rule fails in the markers run.
[[fault]]
name = "reader_late_reset"
patch = "tests/faults/reader_late_reset.patch"
command = "make --no-print-directory LAYOUT=cir512 gate-checks GATE_RUNS=floor_reset GATE_PLUSARGS=+period_ns=6.667"
says = "read data in the gap after a cut read"

# GOALS
# Power on the workload at the typical corner, as the specification derives it for release 1.2.
[[goal]]
figure = "power_mw"
max = 27.0
