include = ["signoff/lory_aoa.limits.toml", "signoff/lory_aoa.power.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/lory_aoa.v"
def = "build/eco/flow/lory_aoa_final.def"
gds = "build/eco/flow/lory_aoa_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_trans[0]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "the slave treats bursts as single transfers and needs neither protection nor lock; NONSEQ and SEQ are told from IDLE and BUSY by ahb_trans[1]; no register is wider than 24 bits and steering words take 16"

# GATE CHECKS
# The clock gate checks as a second bench, for the mutation and coverage runs. The markers run
# alone catches a gate whose test pin is stuck open and a search gate that closes during a flush.
[[extra_bench]]
top = "lory_aoa_tb"
files = ["build/eco/tree/tb/lory_ahb_monitor.sv", "build/eco/tree/tb/lory_aoa_tb.sv", "tests/review/gate_checks.sv"]
inc = ["build/eco/tree/tb"]
defines = ["GATE_CHECKS_IN_BENCH"]
plusargs = ["+test=markers,antenna"]
timescale = "1ns/1ps"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/lory_aoa_1.2.lef"
built = "build/eco/handoff/lory_aoa.lef"

[[rebuilt]]
committed = "handoff/lory_aoa_1.3_slow.lib"
built = "build/eco/handoff/lory_aoa_slow.lib"

[[rebuilt]]
committed = "handoff/lory_aoa_1.3_fast.lib"
built = "build/eco/handoff/lory_aoa_fast.lib"

# GOALS
[[goal]]
figure = "power_mw"
max = 27.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The bound is derived in the specification, section Release 1.3: the nets that the edit step
# touches and half as many again for neighbours that the router moves aside below Metal4.
[[goal]]
figure = "nets_rerouted"
max = 143

# FROZEN LAYOUT
[frozen]
start = "build/flow/lory_aoa_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is a metal-only change of release 1.2's routed layout: every cell stands where it stood, so the base layers are the same, and the grid's Metal5 and the layers above it, where the chip's TopMetal2 joins the grid, keep every shape"

# FAULTS
[[fault]]
name = "eco_taken_flop_off_chain"
build = "python3 tests/faults/eco_cut_taken_flop.py build/eco/flow/lory_aoa_final.v eco/spares_used.tsv"
command = "make --no-print-directory scan-sim-eco SCAN_NETLIST=build/eco/flow/lory_aoa_final.v CHECKS_DIR=build/eco/checks"
says = "SCAN SHIFT FAILED"
needs = ["build/eco/flow/lory_aoa_final.v", "build/eco/checks/scan/eco/scan_chains.svh"]
release = true

# The patched finder never reports a floor rejection: the floor cases, which expect
# floor_rejected set, fail the ECO's bench.
[[fault]]
name = "floor_rejected_ignored"
patch = "tests/faults/floor_rejected_ignored.patch"
fails = "bench"
