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

# FROZEN LAYOUT
# The exceptions are the 55 gates of 1.0 that the ECO removes, as the edit step
# lists them (eco_remove lines of build/eco/edits.tcl). No cell of 1.0 moves.
[frozen]
start = "build/flow/lory_aoa_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["fanout12357", "u_bridge._416_", "u_bridge._419_", "u_bridge._420_", "u_bridge._422_",
    "u_bridge._423_", "u_bridge._425_", "u_bridge._426_", "u_bridge._428_", "u_bridge._429_",
    "u_bridge._431_", "u_bridge._432_", "u_bridge._435_", "u_bridge._436_", "u_bridge._438_",
    "u_bridge._439_", "u_bridge._441_", "u_finder._7318_", "u_finder._7509_", "u_finder._7510_",
    "u_finder._7511_", "u_finder._7512_", "u_finder._7513_", "u_regs._0980_", "u_regs._1126_",
    "u_regs._1127_", "u_regs._1128_", "u_regs._1129_", "u_regs._1130_", "u_regs._1131_",
    "u_regs._1132_", "u_regs._1133_", "u_regs._1134_", "u_regs._1135_", "u_regs._1136_",
    "u_regs._1137_", "u_regs._1138_", "u_regs._1139_", "u_regs._1140_", "u_regs._1141_",
    "u_regs._1142_", "u_regs._1143_", "u_regs._1144_", "u_regs._1145_", "u_regs._1146_",
    "u_regs._1147_", "u_regs._1148_", "u_regs._1149_", "u_regs._1150_", "u_regs._1151_",
    "u_regs._1152_", "u_regs._1153_", "u_regs._1154_", "u_regs._1155_", "u_regs._1156_"]
reason = "release 1.1 is a functional ECO of release 1.0's routed layout, whose outline, pins and placed cells the chip already holds; the listed gates are 1.0's read multiplexer of register bits 23:16 and the last gates of the finder's candidate_above input, which the ECO replaces and which are left without a load"

# ECO TARGETS
# Derived in the specification, section ECO targets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 700

# HAND-OFF VIEWS OF RELEASE 1.1
[[rebuilt]]
committed = "handoff/lory_aoa_1.1.lef"
built = "build/eco/handoff/lory_aoa.lef"

[[rebuilt]]
committed = "handoff/lory_aoa_1.1_slow.lib"
built = "build/eco/handoff/lory_aoa_slow.lib"

[[rebuilt]]
committed = "handoff/lory_aoa_1.1_fast.lib"
built = "build/eco/handoff/lory_aoa_fast.lib"

# FAULTS
# Each of the ECO's own checks fails on a planted fault.
[[fault]]
name = "eco_floor_ignored"
patch = "tests/faults/eco_floor_ignored.patch"
build = "make --no-print-directory eco-tree"
fails = "bench"

[[fault]]
name = "eco_new_flop_off_chain"
build = "python3 tests/faults/eco_cut_new_flop.py build/eco/flow/lory_aoa_final.v"
command = "make --no-print-directory scan-sim-eco SCAN_NETLIST=build/eco/flow/lory_aoa_final.v CHECKS_DIR=build/eco/checks"
says = "SCAN SHIFT FAILED"
needs = ["build/eco/flow/lory_aoa_final.v", "build/eco/checks/scan/eco/scan_chains.svh"]
release = true
