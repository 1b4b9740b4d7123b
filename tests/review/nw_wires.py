import os
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "")
PDK_ROOT = os.environ.get("PDK_ROOT", "")
PLATFORM = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2")
CELLS = os.path.join(PLATFORM, "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
SRAMS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
PERIOD = 6.667
FLOP = "sg13g2_sdfrbpq_1"
failures = []


def read_rc():
    layers = {}
    with open(os.path.join(PLATFORM, "setRC.tcl")) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return layers


RC = read_rc()


def spef_net(name, driver, receiver, length, layer, segments=20):
    resistance, capacitance = RC[layer]
    total = capacitance * length
    nodes = [driver.split()[1]] + [f"{name}:{k}" for k in range(1, segments)] + [receiver.split()[1]]
    lines = [f"*D_NET {name} {total:.6f}", "*CONN", driver, receiver, "*CAP"]
    for k, node in enumerate(nodes):
        share = total / segments / (2 if k in (0, segments) else 1)
        lines.append(f"{k + 1} {node} {share:.6f}")
    lines.append("*RES")
    for k in range(segments):
        lines.append(f"{k + 1} {nodes[k]} {nodes[k + 1]} {resistance * length / segments:.6f}")
    return lines + ["*END", ""]


def sta(label, verilog, spef, constraints, extra_libs=()):
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "t.v"), "w") as handle:
            handle.write(verilog)
        header = ['*SPEF "IEEE 1481-1998"', '*DESIGN "t"', '*DATE "0"', '*VENDOR "0"', '*PROGRAM "0"',
                  '*VERSION "0"', '*DESIGN_FLOW "0"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
                  "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
        with open(os.path.join(folder, "t.spef"), "w") as handle:
            handle.write("\n".join(header + spef) + "\n")
        libs = "\n".join(f"read_liberty {lib}" for lib in (CELLS,) + tuple(extra_libs))
        script = f"""{libs}
read_verilog {folder}/t.v
link_design t
read_spef {folder}/t.spef
create_clock -name clk -period {PERIOD} [get_ports {{clk macro_clk}}]
set_clock_transition 0.1 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
{constraints}
report_checks -path_delay max -format full -fields {{slew input_pins}} -digits 3
"""
        with open(os.path.join(folder, "t.tcl"), "w") as handle:
            handle.write(script)
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(folder, "t.tcl")],
                                capture_output=True, text=True)
    report = result.stdout + result.stderr
    slack = [line for line in report.splitlines() if line.strip().endswith("slack (MET)")
             or line.strip().endswith("slack (VIOLATED)")]
    if not slack:
        failures.append(label)
        print(f"  {label}: no slack in the report")
        return None, report
    return float(slack[0].split()[0]), report


def chain(length, step, cell):
    count = max(1, round(length / step))
    return [(length / count, cell)] * (count - 1) + [(length / count, None)]


def path(label, launch, legs, capture, layer, budget=0.0, clock_terms=0.0):
    nets = ["in" if launch == "port" else "w0"] + [f"w{k + 1}" for k in range(len(legs) - 1)]
    if capture == "port":
        nets[-1] = "out"
    body, spef = [], []
    if launch == "flop":
        body.append(f"{FLOP} launch (.CLK(clk), .D(in), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q({nets[0]}));")
    for k, (length, cell) in enumerate(legs):
        driver = ("*P in I" if launch == "port" else "*I launch:Q O") if k == 0 else f"*I b{k - 1}:X O"
        if k < len(legs) - 1:
            body.append(f"{cell} b{k} (.A({nets[k]}), .X({nets[k + 1]}));")
            receiver = f"*I b{k}:A I"
        elif capture == "port":
            receiver = "*P out O"
        else:
            body.append(f"{FLOP} capture (.CLK(clk), .D({nets[k]}), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(q));")
            receiver = "*I capture:D I"
        spef += spef_net(nets[k], driver, receiver, length, layer)
    wires = ", ".join([net for net in nets if net not in ("in", "out")] + ["q"])
    verilog = "\n".join(["module t (clk, macro_clk, in, out);", "input clk, macro_clk, in;", "output out;",
                         f"wire {wires};"] + body + ["endmodule", ""])
    constraints = [f"set_clock_uncertainty -setup {0.225 + clock_terms:.3f} [get_clocks clk]",
                   "set_driving_cell -lib_cell sg13g2_buf_4 [get_ports in]",
                   "set_load 0.020 [get_ports out]"]
    if launch == "port":
        constraints.append(f"set_input_delay {budget} -clock clk [get_ports in]")
    if capture == "port":
        constraints.append(f"set_output_delay {budget} -clock clk [get_ports out]")
    return sta(label, verilog, spef, "\n".join(constraints))


def arrival(report, pin):
    for line in report.splitlines():
        words = line.split()
        if len(words) >= 5 and words[-2] == pin:
            return float(words[0]), float(words[2])
    return None, None


def show(label, slack):
    if slack is not None:
        print(f"  {label}: slack {slack:+.3f} ns")


# CLOCK TERMS OF THE PORT BUDGETS
# 2% of the period off the mean, and 10% of the mean latency (1.529 ns measured, 2.10 ns estimated here)
terms_mainline = 0.133 + 0.153
terms_derivative = 0.133 + 0.210

print("BUFFERED WIRE, slow corner, 5% OCV")
for layer in ("Metal4", "Metal5", "signal", "clock"):
    for cell, step in (("sg13g2_buf_8", 400), ("sg13g2_buf_16", 600)):
        legs = chain(4000, step, cell)
        slack, report = path(f"{layer} {cell}", "port", [(100.0, cell)] + legs, "flop", layer)
        if slack is None:
            continue
        first = arrival(report, "b1/A")[1]
        last = arrival(report, f"b{len(legs) - 1}/A")[1]
        if first is None or last is None:
            failures.append(f"{layer} {cell} arrivals")
            continue
        per_mm = (last - first) / (step * (len(legs) - 2)) * 1000
        print(f"  {layer:6s} r {RC[layer][0] * 1e3:.3f} ohm/um c {RC[layer][1] * 1e3:.4f} fF/um, {cell} every "
              f"{step} um: {per_mm:.3f} ns/mm")

print("CASE 2 input ports to their pin registers at 150 MHz")
for name, budget in (("rx_*, seg_* (2.7 ns)", 2.7), ("sts_* (3.4 ns)", 3.4)):
    for terms in (terms_mainline, terms_derivative):
        show(f"{name}, 200 um of Metal3, clock terms {terms:.3f} ns",
             path(name, "port", [(200.0, None)], "flop", "Metal3", budget, terms)[0])
    show(f"{name}, 830 um with buf_8 every 400 um (flow signal RC), clock terms {terms_derivative:.3f} ns",
         path(name, "port", chain(830.0, 400, "sg13g2_buf_8"), "flop", "signal", budget, terms_derivative)[0])

print("CASE 2 record outputs (3.8 ns) at 150 MHz")
for terms in (terms_mainline, terms_derivative):
    show(f"aoa_*, 150 um of Metal3, clock terms {terms:.3f} ns",
         path("aoa 150", "flop", [(150.0, None)], "port", "Metal3", 3.8, terms)[0])
    show(f"aoa_*, 650 um with one buf_8 (flow signal RC), clock terms {terms:.3f} ns",
         path("aoa 650", "flop", [(325.0, "sg13g2_buf_8"), (325.0, None)], "port", "signal", 3.8, terms)[0])

print("CASE 3 AND 4 register to register over a buffered wire (buf_8 every 400 um), no logic, at 150 MHz")
for length in (350, 600, 940, 1240, 1500, 1660, 1730):
    figures = []
    for layer in ("Metal4", "signal"):
        figures.append(path(f"{length} um {layer}", "flop", chain(float(length), 400, "sg13g2_buf_8"), "flop",
                            layer)[0])
    if None not in figures:
        print(f"  {length:5d} um: slack {figures[0]:+.3f} ns on Metal4, {figures[1]:+.3f} ns on the flow's signal RC")

print("CASE 4 SRAM read into a register at the pins, at 150 MHz")
for macro in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"):
    width = 48 if "256x48" in macro else 32
    verilog = "\n".join([
        "module t (clk, macro_clk, in, out);", "input clk, macro_clk, in;", "output out;",
        f"wire [{width - 1}:0] dout;", "wire q;",
        f"{macro} m (.A_CLK(macro_clk), .A_DOUT(dout));",
        f"{FLOP} capture (.CLK(clk), .D(dout[0]), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(q));",
        "endmodule", ""])
    for length in (1.0, 60.0, 190.0):
        for offset in (0.0, -0.4):
            spef = spef_net("dout[0]", "*I m:A_DOUT[0] O", "*I capture:D I", length, "Metal3")
            constraints = f"set_clock_uncertainty -setup 0.225 [get_clocks clk]\n" \
                          f"set_clock_latency {offset} [get_ports macro_clk]"
            slack, _ = sta(f"{macro} {length}", verilog, spef, constraints,
                           [os.path.join(SRAMS, f"{macro}_slow_1p08V_125C.lib")])
            show(f"{macro[14:20]}, {length:5.0f} um to the read register, macro clocked {offset:+.1f} ns", slack)

print("CASE 5 clock trunk from the pin, slow corner")
for layer in ("Metal4", "Metal5", "clock"):
    for length, kinds in ((810.0, ("unbuffered",)), (2080.0, ("unbuffered", "buf_16"))):
        for kind in kinds:
            legs = [(length, None)] if kind == "unbuffered" else chain(length, 600, "sg13g2_buf_16")
            slack, report = path(f"trunk {layer} {length}", "port", legs, "flop", layer)
            slew, time = arrival(report, "capture/D")
            if time is None:
                failures.append(f"trunk {layer} {length} {kind}")
                continue
            spacing = "" if kind == "unbuffered" else f" every {length / len(legs):.0f} um"
            print(f"  {layer:6s} {length:6.0f} um {kind}{spacing}: delay {time:.3f} ns from the port, "
                  f"far-end slew {slew:.3f} ns")

if failures:
    print(f"WIRE ESTIMATES FAILED: {len(failures)} runs gave no figure: {', '.join(failures)}")
    sys.exit(1)
print("WIRE ESTIMATES DONE")
