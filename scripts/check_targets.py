#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

from check_floorplan import CIR512, CIR512_MASTER, CIR512_PLAN, NORTH_EAST, NORTH_WEST, STEER_MASTER, CheckError, \
    l_area, notch_of, overlap_area, read_def, read_die_area_limit, read_lef
from spares_used import read_spares_used

# SPECIFICATION'S TARGETS
PLANNED_CELLS = 32000
CELL_TOLERANCE = 0.10
ACCEPTED_TAPS = (24, 40)
TARGET_UTILIZATION = 54.0
FLOORPLAN_TOLERANCE = 1.0
ROUTED_UTILIZATION_MAX = 61.7
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.01
SPARE_CLUSTERS = 12
SPARE_MIX = {"sg13g2_sdfrbpq_1": 2, "sg13g2_a22oi_1": 4, "sg13g2_inv_1": 3, "sg13g2_nand2_1": 2,
             "sg13g2_nor2_1": 2, "sg13g2_o21ai_1": 2, "sg13g2_nand3_1": 1, "sg13g2_nand4_1": 1,
             "sg13g2_nor4_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_buf_4": 1}
SESSION_TOLERANCE_NS = 0.005
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
CLOCK_PERIOD_NS = {"clk": 7.518, "hclk": 20.0}
SETUP_UNCERTAINTY_NS = {"clk": 0.225, "hclk": 0.6}
DERATE = 0.05

# Clock tree budgets as the specification derives them. All but the latency follow the period,
# which a grade may set for clk.
LATENCY_MAX_NS = {clock: SETUP_UNCERTAINTY_NS[clock] / (2 * DERATE) for clock in CLOCK_PERIOD_NS}


def clock_budgets(clk_period_ns):
    periods = dict(CLOCK_PERIOD_NS, clk=clk_period_ns)
    port_offset = {clock: 0.02 * period for clock, period in periods.items()}
    skew = {clock: 0.04 * period for clock, period in periods.items()}
    return port_offset, skew, 0.03 * periods["clk"]


# Each SRAM is clocked within this window of its own read data registers, at both clocks and
# corners: no later than the earliest, for the steering reads at 150 MHz, and no more than 1 ns
# before the latest, for the read registers' hold at the fast corner and the macro's input setup.
SRAM_READ_WINDOW_NS = (-1.0, 0.0)

# THE COST-DOWN CHIP
# Its three 512-word CIR SRAMs need an earlier clock for their read at 150 MHz, so they have a
# window of their own at each corner, and the steering SRAMs keep mainline's.
CIR512_SRAMS = len(CIR512_PLAN)
CIR512_READ_WINDOWS_NS = {
    CIR512_MASTER: {"slow_1p08V_125C": (-1.8, -0.9), "fast_1p32V_m40C": (-1.8, 0.0)},
    STEER_MASTER: {corner: SRAM_READ_WINDOW_NS for corner in CORNERS},
}
CIR512_WINDOW_NAMES = {CIR512_MASTER: "512x32", STEER_MASTER: "256x48"}

# The read data registers of the 512-word SRAMs are clocked late on purpose, behind delay cells in
# front of their read gates. The read window holds them, and the skew budget the other registers.
CIR512_LATE_REGISTERS = {"clk": 3 * 32, "hclk": 0}  # 32 a wrapper

# The routed bound is derived as mainline's. The five macros with their 40 um channel and 20 um
# halos take 3 x 456.64 x 251.34 + 2 x 636.48 x 178.78 = 571,895 um2 of the die's L of
# 1,817,517 um2. At a density of 62% in the rest the cells fill at most 772,285 um2, which with
# the SRAMs' 380,859 um2 is 63.4% of the L.
CIR512_ROUTED_UTILIZATION_MAX = 63.4

GROUPS = ("size", "spares", "utilization", "outline", "timing")
NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0",
                    "supply1", "tri"}


# REPORTING
class Report:
    def __init__(self):
        self.failures = 0

    def target(self, name, passed, figure, bound, source):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure} (bound: {bound}) from {source}")
        if not passed:
            self.failures += 1

    def fail(self, name, reason):
        print(f"FAIL {name}: {reason}")
        self.failures += 1


def read_json(path):
    if not os.path.isfile(path):
        raise CheckError(f"sign-off report {path} is missing")
    with open(path) as handle:
        return json.load(handle)


def figure(report, key, path):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        raise CheckError(f"{path} has no figure {key}")
    return float(value)


# NETLIST
def count_netlist(path, macros):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    if text.count("module ") != 1:
        raise CheckError(f"{path} is not one flat module")
    cells = {}
    taps = set()
    accumulators = 0
    spares = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in NETLIST_KEYWORDS or words[0].startswith("endmodule"):
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise CheckError(f"unparsed statement in {path}: {statement[:80]}")
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master not in macros:
            raise CheckError(f"{name} in {path} is of {master}, which no LEF holds")
        cells[master] = cells.get(master, 0) + 1
        spares += is_spare(name)
        tap = re.match(r"u_bank/g_tap\[(\d+)\]\.u_tap/accumulator_[iq]\[", name)
        if tap:
            taps.add(int(tap.group(1)))
            accumulators += 1
    return cells, taps, accumulators, spares


def read_sizing(path):
    if not os.path.isfile(path):
        raise CheckError(f"sizing table {path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    taps = totals = None
    for line in lines:
        if line.startswith("``WINDOW_TAPS``"):
            taps = [int(v) for v in line.split()[1:4]]
        elif line.startswith("**Total**"):
            totals = [int(v.replace(",", "")) for v in line.split()[1:4]]
    if not taps or not totals:
        raise CheckError(f"{path} has no WINDOW_TAPS or Total row")
    return dict(zip(taps, totals))


def read_window_taps(rtl_path, settings_path):
    if not os.path.isfile(rtl_path):
        raise CheckError(f"{rtl_path} is missing")
    with open(rtl_path) as handle:
        match = re.search(r"parameter\s+int\s+WINDOW_TAPS\s*=\s*(\d+)", handle.read())
    if not match:
        raise CheckError(f"{rtl_path} sets no WINDOW_TAPS")
    rtl = int(match.group(1))
    if not os.path.isfile(settings_path):
        raise CheckError(f"synthesis settings {settings_path} are missing")
    with open(settings_path) as handle:
        fields = handle.read().split(" ")
    # An empty second field keeps the RTL's default.
    if len(fields) < 2:
        raise CheckError(f"unparsed synthesis settings {settings_path}")
    synthesized = int(fields[1]) if fields[1] else rtl
    return rtl, synthesized


def check_size(report, args, macros, signoff):
    cells, taps, accumulators, _ = count_netlist(args.netlist, macros)
    block_masters = {m for m in cells if macros[m]["class"] == "BLOCK"}
    all_cells = sum(n for m, n in cells.items() if m not in block_masters)
    logic = sum(n for m, n in cells.items() if m not in block_masters and not re.match(r"sg13g2_(buf|tie)", m))
    reported = figure(signoff, "synth_cells", args.report)
    report.target("synth_cells", all_cells == reported,
                  f"{all_cells} cells without the {sum(cells[m] for m in block_masters)} SRAMs",
                  f"equal to sign-off's synth_cells {reported:.0f}", args.netlist)
    reported = figure(signoff, "logic_cells", args.report)
    low, high = PLANNED_CELLS * (1 - CELL_TOLERANCE), PLANNED_CELLS * (1 + CELL_TOLERANCE)
    report.target("logic_cells", low <= logic <= high and logic == reported,
                  f"{logic} logic cells, buffers and ties aside ({100.0 * (logic / PLANNED_CELLS - 1):+.1f}%)",
                  f"{PLANNED_CELLS} +/- {100 * CELL_TOLERANCE:.0f}%, equal to sign-off's logic_cells {reported:.0f}",
                  args.netlist)

    sizes = read_sizing(args.sizing)
    accepted = {t: n for t, n in sizes.items() if ACCEPTED_TAPS[0] <= t <= ACCEPTED_TAPS[1]}
    if not accepted:
        raise CheckError(f"{args.sizing} has no run within {ACCEPTED_TAPS}")
    best = min(accepted, key=lambda t: abs(accepted[t] - PLANNED_CELLS))
    rtl, synthesized = read_window_taps(args.rtl, args.synth_settings)
    # The bank holds one tap beyond the window.
    built = len(taps) - 1
    report.target("window_taps", rtl == synthesized == built == best,
                  f"WINDOW_TAPS {rtl} in the RTL, {synthesized} in synthesis, {len(taps)} bank taps in the netlist",
                  f"{best}, the accepted length nearest {PLANNED_CELLS} cells of "
                  + ", ".join(f"{t}: {n}" for t, n in sorted(accepted.items())), args.sizing)
    return accumulators


# LAYOUT
def read_technology(path):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"TYPE\s+(\w+)", match.group(2))
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), re.M)
        if kind and kind.group(1) == "ROUTING" and width:
            widths[match.group(1)] = float(width.group(1))
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        rects = [[float(v) for v in rect.split()] for rect in re.findall(r"RECT\s+([-\d.\s]+);", match.group(2))]
        if rects:
            vias[match.group(1)] = (min(r[0] for r in rects), min(r[1] for r in rects),
                                    max(r[2] for r in rects), max(r[3] for r in rects))
    if not widths or not vias:
        raise CheckError(f"no routing layer widths or vias in {path}")
    return widths, vias


def routed_shapes(path, widths, vias):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not units or not section:
        raise CheckError(f"{path} has no UNITS or NETS section")
    dbu = float(units.group(1))
    shapes = []
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        net = statement.split()[1]
        for clause in re.split(r"\+\s+", statement)[1:]:
            head = clause.split(None, 1)
            if head[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                continue
            for piece in re.split(r"\bNEW\b", " ".join(head[1:])):
                tokens = re.findall(r"\(|\)|[^\s()]+", piece)
                if not tokens:
                    continue
                layer = tokens[0]
                if layer not in widths:
                    raise CheckError(f"net {net} in {path} is routed on {layer}, which is no routing layer")
                half = widths[layer] / 2
                previous = None
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        x = previous[0] if values[0] == "*" else int(values[0]) / dbu
                        y = previous[1] if values[1] == "*" else int(values[1]) / dbu
                        if previous is not None:
                            shapes.append((net, layer, (min(x, previous[0]) - half, min(y, previous[1]) - half,
                                                        max(x, previous[0]) + half, max(y, previous[1]) + half)))
                        previous = (x, y)
                        index = close + 1
                    elif token == "RECT":
                        values = [int(v) / dbu for v in tokens[index + 2:index + 6]]
                        shapes.append((net, layer, (previous[0] + values[0], previous[1] + values[1],
                                                    previous[0] + values[2], previous[1] + values[3])))
                        index += 7
                    elif token in ("STYLE", "MASK", "TAPERRULE"):
                        index += 2
                    elif token == "TAPER":
                        index += 1
                    elif token == "VIRTUAL":
                        previous = None
                        index += 4
                    elif previous is not None and token in vias:
                        box = vias[token]
                        shapes.append((net, f"via {token}", (previous[0] + box[0], previous[1] + box[1],
                                                             previous[0] + box[2], previous[1] + box[3])))
                        index += 1
                    else:
                        raise CheckError(f"unparsed routing of net {net} in {path}: {token}")
    return shapes


def is_fill(master):
    return re.match(r"sg13g2_(fill|decap)_", master) is not None


def is_spare(name):
    return re.match(r"spare_[a-z0-9]+_", name) is not None


def utilization(design, macros, spares=True, taken=()):
    area = 0.0
    for name, component in design["components"].items():
        if not is_fill(component["master"]) and (spares or not is_spare(name) or name in taken):
            width, height = macros[component["master"]]["size"]
            area += width * height
    return 100.0 * area / l_area(design)


def check_utilization(report, args, macros, floorplan, final):
    value = utilization(floorplan, macros)
    report.target("floorplan_utilization", abs(value - TARGET_UTILIZATION) <= FLOORPLAN_TOLERANCE,
                  f"{value:.1f}% of the L in cells and SRAMs",
                  f"{TARGET_UTILIZATION:.0f} +/- {FLOORPLAN_TOLERANCE:.0f} points", args.floorplan_def)
    # Spares taken into use are logic, so only the free ones are left out of the bare figure.
    taken = {spare.spare for spare in read_spares_used(args.spares_used)} if args.spares_used else set()
    fill = sum(1 for c in final["components"].values() if is_fill(c["master"]))
    spares = sum(1 for name in final["components"] if is_spare(name) and name not in taken)
    value = utilization(final, macros)
    bare = utilization(final, macros, spares=False, taken=taken)
    bound = CIR512_ROUTED_UTILIZATION_MAX if args.plan == CIR512 else ROUTED_UTILIZATION_MAX
    report.target("routed_utilization", value <= bound,
                  f"{value:.2f}% of the L in cells and SRAMs, {bare:.2f}% without the {spares} "
                  f"{'free ' if taken else ''}spare cells and ties, "
                  f"{fill} fill cells aside", f"at most {bound}% with the spares", args.def_file)


# SPARE CELLS
# The spares are counted apart from the logic cells: the synthesized netlist, which the logic cell count
# reads, must hold none, and the final layout every one of the mix in each cluster, less the spares that a
# metal-only change took into use. Those keep their names and must stand as the listed cell at the listed place.
def check_spares(report, args, macros, final):
    _, _, _, in_netlist = count_netlist(args.netlist, macros)
    used = read_spares_used(args.spares_used) if args.spares_used else []
    wanted = {}
    taken = []
    for spare in used:
        mix = wanted.setdefault(spare.cluster, dict(SPARE_MIX))
        mix[spare.master] -= 1
        component = final["components"].get(spare.spare)
        if component is None:
            taken.append(f"{spare.spare} is listed but missing")
        elif component["master"] != spare.master:
            taken.append(f"{spare.spare} is {component['master']}, not {spare.master}")
        elif component["rect"] is None or abs(component["origin"][0] - spare.x) > 0.0005 \
                or abs(component["origin"][1] - spare.y) > 0.0005:
            place = "unplaced" if component["rect"] is None else "at ({:.3f}, {:.3f})".format(*component["origin"])
            taken.append(f"{spare.spare} {place}, listed at ({spare.x:.3f}, {spare.y:.3f})")
    listed = {spare.spare for spare in used}
    clusters = {}
    ties = {}
    for name, component in final["components"].items():
        if not is_spare(name) or name in listed:
            continue
        master = component["master"]
        cluster = name.split("_")[1]
        if master.startswith("sg13g2_tie"):
            ties[master] = ties.get(master, 0) + 1
        else:
            clusters.setdefault(cluster, {})
            clusters[cluster][master] = clusters[cluster].get(master, 0) + 1
    for cluster, mix in wanted.items():
        wanted[cluster] = {master: count for master, count in mix.items() if count > 0}
        if wanted[cluster]:
            clusters.setdefault(cluster, {})
    wrong = sorted(cluster for cluster, mix in clusters.items() if mix != wanted.get(cluster, SPARE_MIX))
    kinds = {}
    for mix in clusters.values():
        for master, count in mix.items():
            kinds[master] = kinds.get(master, 0) + count
    area = sum(count * macros[m]["size"][0] * macros[m]["size"][1] for m, count in kinds.items())
    tie_area = sum(count * macros[m]["size"][0] * macros[m]["size"][1] for m, count in ties.items())
    total = sum(kinds.values())
    report.target("spare_cells", len(clusters) == SPARE_CLUSTERS and not wrong and not taken and in_netlist == 0,
                  f"{total} spare cells in {len(clusters)} clusters, {area:,.0f} um2 ("
                  + ", ".join(f"{m.removeprefix('sg13g2_')} {n}" for m, n in sorted(kinds.items()))
                  + f"), {sum(ties.values())} ties {tie_area:,.0f} um2"
                  + (f", clusters off the mix: {', '.join(wrong)}" if wrong else "")
                  + (f", {len(used)} taken into use as listed" if used else "")
                  + (f", faults of the listed: {'; '.join(taken[:5])}" if taken else "")
                  + f"; {in_netlist} in the synthesized netlist, so logic_cells counts no spare",
                  f"{SPARE_CLUSTERS} clusters of {sum(SPARE_MIX.values())}"
                  + (f" less the {len(used)} listed in {args.spares_used}" if used else "")
                  + ", none in the synthesized netlist", args.def_file)


def check_outline(report, args, technology, floorplan, final):
    x0, y0, x1, y1 = final["die"]
    ratio = (x1 - x0) / (y1 - y0)
    same = floorplan["die"] == final["die"]
    report.target("aspect_ratio", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO and same,
                  f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.3f} to 1"
                  + ("" if same else ", not the floorplan's die"),
                  f"{ASPECT_RATIO} +/- {100 * ASPECT_TOLERANCE:.0f}%", args.def_file)

    if args.plan == CIR512:
        limit = read_die_area_limit(args.limits)
        area = (x1 - x0) * (y1 - y0)
        report.target("die_area", area <= limit and same, f"die {area:,.0f} um2"
                      + ("" if same else ", not the floorplan's die"),
                      f"at most {limit:,.0f} um2, the goal of {args.limits}", args.def_file)

    notch = notch_of(final, args.notch)
    found = []
    found += [f"cell {n}" for n, c in final["components"].items() if c["rect"] and overlap_area(c["rect"], notch) > 0]
    found += [f"unplaced cell {n}" for n, c in final["components"].items() if c["rect"] is None]
    found += [f"pin {n}" for n, p in final["pins"].items() if any(overlap_area(r, notch) > 0 for _, r in p["shapes"])]
    found += [f"{s['net']} wire on {s['layer']}" for s in final["special"]
              if s["kind"] == "wire" and overlap_area(s["rect"], notch) > 0]
    found += [f"{s['net']} via {s['name']}" for s in final["special"]
              if s["kind"] == "via" and notch[0] < s["point"][0] < notch[2] and notch[1] < s["point"][1] < notch[3]]
    found += [f"{net} {layer} ({rect[0]:.3f}, {rect[1]:.3f}) to ({rect[2]:.3f}, {rect[3]:.3f})"
              for net, layer, rect in routed_shapes(args.def_file, *technology) if overlap_area(rect, notch) > 0]
    report.target("notch", not found,
                  f"nothing of ours in ({notch[0]:.2f}, {notch[1]:.2f}) to ({notch[2]:.2f}, {notch[3]:.2f})"
                  if not found else f"{len(found)} objects in the notch, such as {', '.join(found[:3])}",
                  "no cell, pin, wire or via", args.def_file)


# TIMING SESSIONS
def read_session(path):
    if not os.path.isfile(path):
        raise CheckError(f"timing report {path} is missing")
    session = {"tap": {}, "design": {}, "clocks": {}, "srams": {}, "reads": {}}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("mode", "corner") and len(words) == 2:
                session[words[0]] = words[1]
            elif words[0] == "design" and words[1] in ("setup", "hold") and len(words) == 4:
                session["design"][words[1]] = (float(words[2]), words[3])
            elif words[:2] == ["tap", "registers"] and len(words) == 3:
                session["tap_registers"] = int(words[2])
            elif words[0] in ("tap", "design") and words[1:] in (["setup", "none"], ["hold", "none"]):
                raise CheckError(f"{path} has no {words[1]} path to the {'tap registers' if words[0] == 'tap' else 'design'}")
            elif words[0] == "tap" and words[1] in ("setup", "hold") and len(words) == 4:
                session["tap"][words[1]] = (float(words[2]), words[3])
            elif words[:2] == ["gate", "cells"] and len(words) == 3:
                session["gate_cells"] = int(words[2])
            elif words[0] == "gate" and words[1:] in (["setup", "none"], ["hold", "none"]):
                raise CheckError(f"{path} has no {words[1]} path to a clock gate enable")
            elif words[0] == "gate" and words[1] in ("setup", "hold") and len(words) == 4:
                session.setdefault("gate", {})[words[1]] = (float(words[2]), words[3])
            elif words[0] == "clock" and words[2] == "registers" and len(words) == 8:
                session["clocks"][(words[1], "registers")] = [float(v) for v in words[5:]] + [int(words[3])]
                session["clocks"][(words[1], "unread")] = int(words[4])
            elif words[0] == "clock" and words[2] == "others" and len(words) == 7:
                session["clocks"][(words[1], "others")] = [float(v) for v in words[4:]] + [int(words[3])]
            elif words[0] == "clock" and words[2] == "late" and len(words) in (4, 6):
                session["clocks"][(words[1], "late")] = [float(v) for v in words[4:]] + [int(words[3])]
            elif words[0] == "clock" and words[2] == "ports" and len(words) == 6:
                session["clocks"][(words[1], "ports")] = [float(v) for v in words[4:]] + [int(words[3])]
            elif words[0] == "clock" and words[2] == "sram" and len(words) == 5:
                session["srams"].setdefault(words[1], {})[words[3]] = float(words[4])
            elif words[0] == "clock" and words[2] == "read" and len(words) in (6, 8):
                session["reads"].setdefault(words[1], {})[words[3]] = [int(v) for v in words[4:6]] \
                    + [float(v) for v in words[6:]]
            elif words == ["end"]:
                ended = True
            else:
                raise CheckError(f"unparsed line in {path}: {line.strip()}")
    if not ended or "tap_registers" not in session or set(session["tap"]) != {"setup", "hold"} \
            or set(session["design"]) != {"setup", "hold"} or not session.get("gate_cells") \
            or set(session.get("gate", {})) != {"setup", "hold"}:
        raise CheckError(f"{path} is incomplete")
    return session


def check_timing(report, args, signoff, accumulators):
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.timing, f"{mode}_{corner}.rpt")
            try:
                sessions[(mode, corner)] = read_session(path)
            except (CheckError, ValueError, IndexError) as error:
                report.fail(f"timing_{mode}_{corner}", f"{error}; sign-off's parasitics could not be timed")

    # SESSION AGAINST SIGN-OFF
    for (mode, corner), session in sessions.items():
        for side in ("setup", "hold"):
            ours, endpoint = session["design"][side]
            theirs = figure(signoff, f"{side}_slack_{mode}_{corner}_ns", args.report)
            report.target(f"session_{side}_{mode}_{corner}", abs(ours - theirs) <= SESSION_TOLERANCE_NS,
                          f"worst {side} slack {ours:+.4f} ns at {endpoint}",
                          f"sign-off's {theirs:+.4f} ns within {1000 * SESSION_TOLERANCE_NS:.0f} ps",
                          os.path.join(args.timing, f"{mode}_{corner}.rpt"))

    # TAP ACCUMULATE PATHS
    for (mode, corner), session in sessions.items():
        source = os.path.join(args.timing, f"{mode}_{corner}.rpt")
        if session["tap_registers"] != accumulators:
            report.fail(f"tap_registers_{mode}_{corner}",
                        f"{session['tap_registers']} accumulator registers timed, the netlist has {accumulators}")
        for side in ("setup", "hold"):
            slack, endpoint = session["tap"][side]
            report.target(f"tap_{side}_{mode}_{corner}", slack >= 0.0,
                          f"{slack:+.4f} ns at {endpoint}, {session['tap_registers']} registers",
                          "not negative", source)

    # CLOCK GATE ENABLES
    for (mode, corner), session in sessions.items():
        source = os.path.join(args.timing, f"{mode}_{corner}.rpt")
        for side in ("setup", "hold"):
            slack, endpoint = session["gate"][side]
            report.target(f"gate_{side}_{mode}_{corner}", slack >= 0.0,
                          f"{slack:+.4f} ns at {endpoint}, {session['gate_cells']} clock gates",
                          "not negative", source)

    # CLOCK TREE
    port_offset_max, skew_max, sram_offset_max = clock_budgets(args.clk_period)
    for corner in CORNERS:
        session = sessions.get(("func", corner))
        if session is None:
            continue
        source = os.path.join(args.timing, f"func_{corner}.rpt")
        for clock in CLOCK_PERIOD_NS:
            registers = session["clocks"].get((clock, "registers"))
            ports = session["clocks"].get((clock, "ports"))
            unread = session["clocks"].get((clock, "unread"))
            if registers is None or ports is None or unread:
                report.fail(f"clock_{clock}_{corner}", f"register or port-register arrivals missing or unread "
                            f"({unread} pins) in {source}")
                continue
            low, mean, high, count = registers
            if args.plan == CIR512:
                if not check_late_reads(report, session, clock, corner, skew_max[clock], source):
                    continue
            else:
                report.target(f"latency_{clock}_{corner}", mean <= LATENCY_MAX_NS[clock],
                              f"mean {mean:.3f} ns at {count} registers", f"at most {LATENCY_MAX_NS[clock]:.2f} ns",
                              source)
                report.target(f"skew_{clock}_{corner}", high - low <= skew_max[clock],
                              f"{high - low:.3f} ns ({low:.3f} to {high:.3f} ns)", f"at most {skew_max[clock]:.3f} ns",
                              source)
            port_low, port_high, port_count = ports
            offset = max(port_high - mean, mean - port_low)
            report.target(f"port_offset_{clock}_{corner}", offset <= port_offset_max[clock],
                          f"{offset:.3f} ns off the mean at {port_count} port registers",
                          f"at most {port_offset_max[clock]:.3f} ns", source)
            if clock == "clk":
                theirs = figure(signoff, f"clock_arrival_clk_func_{corner}_ns", args.report)
                report.target(f"latency_session_{corner}", abs(mean - theirs) <= SESSION_TOLERANCE_NS,
                              f"mean {mean:.4f} ns", f"sign-off's {theirs:.4f} ns within "
                              f"{1000 * SESSION_TOLERANCE_NS:.0f} ps", source)
                srams = session["srams"].get(clock, {})
                planned = CIR512_SRAMS if args.plan == CIR512 else 8
                if len(srams) != planned:
                    report.fail(f"srams_{corner}", f"{len(srams)} SRAM clock pins in {source}, not {planned}")
                    continue
                # An SRAM after the register mean needs more hold delay at its inputs. Before
                # it, the read window below is the bound.
                offsets = {name: time - mean for name, time in srams.items()}
                worst = max(offsets, key=offsets.get)
                report.target(f"sram_offset_{corner}", offsets[worst] <= sram_offset_max,
                              f"{min(offsets.values()):+.3f} to {offsets[worst]:+.3f} ns from the register "
                              f"mean, latest {worst}", f"at most {sram_offset_max:.3f} ns after it", source)
                if args.plan == CIR512:
                    check_read_windows(report, corner, srams, session["reads"].get(clock, {}), source)
                else:
                    check_read_offsets(report, corner, srams, session["reads"].get(clock, {}), SRAM_READ_WINDOW_NS,
                                       source)


# The mean latency and the port registers count from the mean over every register of the clock,
# the late read registers among them, as sign-off's clock arrival does. The skew is taken over the
# other registers and given with them beside.
def check_late_reads(report, session, clock, corner, skew_max, source):
    low, mean, high, count = session["clocks"][(clock, "registers")]
    others = session["clocks"].get((clock, "others"))
    late = session["clocks"].get((clock, "late"))
    if others is None or late is None:
        report.fail(f"clock_{clock}_{corner}", f"no arrivals apart from the late read registers in {source}")
        return False
    late_count = late[-1]
    planned = CIR512_LATE_REGISTERS[clock]
    other_low, other_mean, other_high, other_count = others
    report.target(f"latency_{clock}_{corner}", mean <= LATENCY_MAX_NS[clock],
                  f"mean {mean:.3f} ns at {count} registers"
                  + (f", {late_count} late read registers among them ({other_mean:.3f} ns without)" if late_count else ""),
                  f"at most {LATENCY_MAX_NS[clock]:.2f} ns", source)
    spread = f"{other_high - other_low:.3f} ns ({other_low:.3f} to {other_high:.3f} ns)"
    if late_count:
        spread += (f" at the {other_count} registers other than the {late_count} late read registers, "
                   f"{high - low:.3f} ns ({low:.3f} to {high:.3f} ns) with them")
    bound = f"at most {skew_max:.3f} ns"
    if planned:
        bound += f" without the {planned} read registers of the 512-word SRAMs"
    report.target(f"skew_{clock}_{corner}", other_high - other_low <= skew_max and late_count == planned,
                  spread + ("" if late_count == planned else f", {late_count} late read registers, not {planned}"),
                  bound, source)
    return True


# The 512-word SRAMs and the steering SRAMs of the cost-down chip, each kind in its own window.
def check_read_windows(report, corner, srams, reads, source):
    kinds = {}
    for name, time in srams.items():
        master = CIR512_PLAN.get(name.split("/")[0], (None,))[0]
        if master not in CIR512_READ_WINDOWS_NS:
            report.fail(f"sram_read_offset_{corner}", f"{name} in {source} is no SRAM of the plan")
            return
        kinds.setdefault(master, {})[name] = time
    missing = sorted(f"{wrapper}/u_macro" for wrapper in CIR512_PLAN if f"{wrapper}/u_macro" not in srams)
    if missing:
        report.fail(f"sram_read_offset_{corner}", f"no clock arrival of {', '.join(missing)} in {source}")
        return
    for master, windows in CIR512_READ_WINDOWS_NS.items():
        check_read_offsets(report, corner, kinds[master], reads, windows[corner], source,
                           f"sram_read_offset_{CIR512_WINDOW_NAMES[master]}_{corner}")


def check_read_offsets(report, corner, srams, reads, window, source, label=None):
    label = label or f"sram_read_offset_{corner}"
    offsets = {}
    faults = []
    for name, time in sorted(srams.items()):
        if name not in reads:
            faults.append(f"{name} has no read registers reported")
            continue
        outputs, timed, *arrivals = reads[name]
        if outputs == 0 or timed != outputs:
            faults.append(f"{name} has {timed} read registers timed for {outputs} data outputs")
        else:
            offsets[name] = (time - arrivals[-1], time - arrivals[0])
    if faults:
        report.fail(label, f"{'; '.join(faults)} in {source}")
        return

    # The read's setup is set by the earliest read register, its hold by the latest.
    low, high = window
    outside = sorted(name for name, (to_latest, to_earliest) in offsets.items()
                     if to_earliest > high or to_latest < low)
    report.target(label, not outside,
                  f"{min(to_latest for to_latest, _ in offsets.values()):+.3f} ns from the latest and "
                  f"{max(to_earliest for _, to_earliest in offsets.values()):+.3f} ns from the earliest own read "
                  f"register at worst, {len(outside)} of {len(offsets)} SRAMs outside"
                  f"{': ' + ', '.join(outside) if outside else ''}",
                  f"from the latest at least {low:+.3f} ns, from the earliest at most {high:+.3f} ns", source)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Holds the built design to the targets that sign-off does not measure.")
    parser.add_argument("--run", required=True, help="name of the run, printed with the figures")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--synth-settings", required=True, help="settings file of that synthesis")
    parser.add_argument("--rtl", required=True, help="RTL file that sets WINDOW_TAPS")
    parser.add_argument("--sizing", required=True, help="run record of the sizing runs")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the power grid")
    parser.add_argument("--def", dest="def_file", required=True, help="final routed DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="technology, cell and SRAM LEF files")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--timing", required=True, help="folder of the timing reports, MODE_CORNER.rpt")
    parser.add_argument("--only", nargs="*", choices=GROUPS, help="check these groups alone")
    parser.add_argument("--spares-used", help="list of the spares taken into use by a metal-only change")
    parser.add_argument("--clk-period", type=float, default=CLOCK_PERIOD_NS["clk"],
                        help="period of clk in func, in ns, for the clock tree budgets")
    parser.add_argument("--notch", choices=(NORTH_EAST, NORTH_WEST), default=NORTH_EAST,
                        help="the notched quarter: north-east for mainline's layout, north-west for the derivative's")
    parser.add_argument("--plan", choices=(CIR512,),
                        help="a derivative's own memory set: cir512 for the cost-down chip's 512-word CIR SRAMs")
    parser.add_argument("--limits", help="limits file whose die area goal the cost-down chip is held to")
    args = parser.parse_args()
    if args.plan == CIR512 and (args.notch != NORTH_EAST or not args.limits):
        parser.error("the cir512 plan has the north-east notch and needs --limits")
    groups = args.only or GROUPS

    print(f"Targets of {args.run}: {', '.join(groups)}")
    report = Report()
    try:
        _, _, macros = read_lef(args.lef)
        if "utilization" in groups or "outline" in groups or "spares" in groups:
            floorplan = read_def(args.floorplan_def, macros)
            final = read_def(args.def_file, macros)
            if "spares" in groups:
                check_spares(report, args, macros, final)
            if "utilization" in groups:
                check_utilization(report, args, macros, floorplan, final)
            if "outline" in groups:
                check_outline(report, args, read_technology(args.lef[0]), floorplan, final)
        if "size" in groups or "timing" in groups:
            signoff = read_json(args.report)
            accumulators = check_size(report, args, macros, signoff)
            if "timing" in groups:
                check_timing(report, args, signoff, accumulators)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        report.fail("inputs", str(error))

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} targets missed or unread")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
