#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib

TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.4
MACRO_EDGE_REACH = 30.0
HALO = 20.0
PIN_SIDE_CHANNEL = 40.0
CHAIN_BALANCE = 0.05
CLK_CHAINS = 8
from spares_used import SpareListError, read_spares_used

SPARE = re.compile(r"^spare_[a-z0-9]+_")

# LAYOUTS
# Mainline's L is notched at the north-east, the derivative's at the north-west.
NORTH_EAST = "north-east"
NORTH_WEST = "north-west"
CIR_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
STEER_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"

MACRO_PLANS = {
    NORTH_EAST: {
        "u_cir0": (CIR_MASTER, "N", "south"),
        "u_cir1": (CIR_MASTER, "N", "south"),
        "u_cir2": (CIR_MASTER, "W", "east"),
        "u_cir3": (CIR_MASTER, "W", "east"),
        "u_cir4": (CIR_MASTER, "E", "west"),
        "u_cir5": (CIR_MASTER, "N", "south"),
        "u_steer0": (STEER_MASTER, "FS", "north"),
        "u_steer1": (STEER_MASTER, "FS", "north"),
    },
    NORTH_WEST: {
        "u_cir0": (CIR_MASTER, "N", "south"),
        "u_cir1": (CIR_MASTER, "N", "south"),
        "u_cir2": (CIR_MASTER, "E", "west"),
        "u_cir3": (CIR_MASTER, "E", "west"),
        "u_cir4": (CIR_MASTER, "W", "east"),
        "u_cir5": (CIR_MASTER, "N", "south"),
        "u_steer0": (STEER_MASTER, "FS", "north"),
        "u_steer1": (STEER_MASTER, "FS", "north"),
    },
}
MACRO_UNITS = tuple(MACRO_PLANS[NORTH_EAST])

# THE COST-DOWN DERIVATIVE
# Three 512-word CIR SRAMs in mainline's north-east L, with a die of its own derived size, so
# its start utilization is held closer and its die area to the limits file's goal.
CIR512 = "cir512"
CIR512_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
CIR512_PLAN = {
    "u_cir01": (CIR512_MASTER, "N", "south"),
    "u_cir23": (CIR512_MASTER, "N", "south"),
    "u_cir45": (CIR512_MASTER, "N", "south"),
    "u_steer0": (STEER_MASTER, "FS", "north"),
    "u_steer1": (STEER_MASTER, "FS", "north"),
}
CIR512_UTILIZATION_TOLERANCE = 1.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CORE_MARGIN = (21 * SITE_WIDTH, 3 * ROW_HEIGHT)
# Beats, signs and markers stand 10 to 240 um from the notch's corner, and the clock, reset and
# scan pins over 130 um centred on its height; the snap to the tracks moves a pin by half a pitch.
CIR512_FRONT_END_SPAN = (10.0, 240.0)
CIR512_WEST_SPAN = 130.0
PIN_SNAP = 0.5
CIR512_PIN_COUNTS = {"front_end": 78, "ahb_record": 164, "clock_reset_scan": 24}
AHB_INSET = 30.0

# The derivative's notch pins stand up to 180 um from the corner. Their shapes and the snap
# to their tracks reach about 0.3 um further, so the bound is 181 um.
FRONT_END_REACH = {NORTH_EAST: 250.0, NORTH_WEST: 181.0}
CIR5_CLEARANCE = {NORTH_EAST: 50.0, NORTH_WEST: 200.0}

PIN_GROUPS = [
    ("front_end", ("rx_*", "sts_*", "seg_*")),
    ("ahb_record", ("ahb_*", "aoa_*")),
    ("clock_reset_scan", ("clk", "rst_n", "hclk", "hresetn", "scan_*")),
]


class CheckError(Exception):
    pass


# REPORTING
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def info(self, name, detail):
        print(f"INFO {name}: {detail}")


# GEOMETRY
def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def covers(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and outer[2] >= inner[2] and outer[3] >= inner[3])


def orient_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def orient_rect(rect, width, height, orient, origin):
    x0, y0 = orient_point(rect[0], rect[1], width, height, orient)
    x1, y1 = orient_point(rect[2], rect[3], width, height, orient)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1),
            origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def placed_size(width, height, orient):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


# LEF
def read_lef(paths):
    layers = []
    cut_layers = set()
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF file {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
            if match.group(2) == "ROUTING" and match.group(1) not in layers:
                layers.append(match.group(1))
            elif match.group(2) == "CUT":
                cut_layers.add(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"LEF macro {name} has no SIZE")
            macro_class = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                shapes = []
                layer = None
                for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", pin.group(2)):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        shapes.append((layer, tuple(float(v) for v in token.group(2).split())))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "shapes": shapes,
                }
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": macro_class.group(1) if macro_class else "CORE",
                "pins": pins,
            }
    if not layers:
        raise CheckError("no routing layers in the LEF files")
    return layers, cut_layers, macros


# DEF
def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not match:
        return None
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def points(tokens):
    values = []
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", tokens):
        values.append((match.group(1), match.group(2)))
    return values


def read_def(path, macros):
    if not os.path.isfile(path):
        raise CheckError(f"DEF file {path} is missing")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = {"die": tuple(int(v) / dbu for v in die.groups()), "components": {}, "pins": {},
              "nets": {}, "blockages": [], "special": [], "vias": {}}

    sections = {name: def_statements(text, name)
                for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS")}
    for name in ("COMPONENTS", "PINS", "NETS"):
        if sections[name] is None:
            raise CheckError(f"{path} has no {name} section")

    for statement in sections["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        fields = statement.split()
        if not match:
            design["components"][fields[1]] = {"master": fields[2], "status": "UNPLACED", "rect": None}
            continue
        name, master, status, x, y, orient = match.groups()
        if master not in macros:
            raise CheckError(f"component {name} of {master} has no LEF view")
        width, height = placed_size(*macros[master]["size"], orient)
        origin = (int(x) / dbu, int(y) / dbu)
        design["components"][name] = {
            "master": master, "status": status, "orient": orient, "origin": origin,
            "rect": (origin[0], origin[1], origin[0] + width, origin[1] + height)}

    for statement in sections["PINS"]:
        name = statement.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            local = tuple(int(v) / dbu for v in (x0, y0, x1, y1))
            if place:
                origin = (int(place.group(2)) / dbu, int(place.group(3)) / dbu)
                shapes.append((layer, orient_rect(local, 0.0, 0.0, place.group(4), origin)))
        design["pins"][name] = {"net": net.group(1) if net else None,
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    for statement in sections["NETS"]:
        name = statement.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][name] = connections

    for statement in sections["BLOCKAGES"] or []:
        layer = re.match(r"-\s+LAYER\s+(\S+)", statement)
        kind = "layer" if layer else "placement"
        soft = "+ SOFT" in statement
        for x0, y0, x1, y1 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         statement):
            rect = tuple(int(v) / dbu for v in (x0, y0, x1, y1))
            design["blockages"].append({"kind": kind, "layer": layer.group(1) if layer else None,
                                        "soft": soft, "rect": rect})

    for statement in sections["VIAS"] or []:
        name = statement.split()[1]
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if layers:
            design["vias"][name] = (layers.group(1), layers.group(3))
        else:
            design["vias"][name] = tuple(re.findall(r"\+\s+RECT\s+(\S+)", statement)[:1] * 2)

    for statement in sections["SPECIALNETS"] or []:
        net = statement.split()[1]
        for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", statement)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)", piece)
            if not head:
                continue
            layer, width = head.group(1), int(head.group(2)) / dbu
            previous = None
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_][\w.\-]*)", piece[head.end():]):
                if token.group(3):
                    if previous and token.group(3) not in ("SHAPE", "STYLE", "MASK") and \
                            token.group(3) in design["vias"]:
                        design["special"].append({"net": net, "kind": "via", "name": token.group(3),
                                                  "point": previous})
                    continue
                x = previous[0] if token.group(1) == "*" else int(token.group(1)) / dbu
                y = previous[1] if token.group(2) == "*" else int(token.group(2)) / dbu
                if previous is not None and (x, y) != previous:
                    half = width / 2
                    rect = (min(x, previous[0]) - half, min(y, previous[1]) - half,
                            max(x, previous[0]) + half, max(y, previous[1]) + half)
                    design["special"].append({"net": net, "kind": "wire", "layer": layer, "rect": rect})
                previous = (x, y)
    return design


# SETTINGS
def read_settings(config_path, limits_path):
    for path in (config_path, limits_path):
        if not os.path.isfile(path):
            raise CheckError(f"settings file {path} is missing")
    settings = {}
    with open(config_path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    if "routing" not in limits or "top_layer" not in limits["routing"]:
        raise CheckError(f"{limits_path} has no [routing] top_layer")
    return settings, limits["routing"]


# NETLIST TRACING
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.net_loads = {}
        self.net_driver = {}
        self.net_ports = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.net_ports.setdefault(net, []).append(pin)
                    continue
                self.pin_net[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.net_driver[net] = (instance, pin)
                else:
                    self.net_loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def direction(self, instance, pin):
        pins = self.macros[self.master(instance)]["pins"]
        return pins[pin]["direction"] if pin in pins else "INPUT"

    def is_buffer(self, instance):
        pins = self.macros[self.master(instance)]["pins"]
        signals = [p for p, data in pins.items() if data["use"] == "SIGNAL"]
        return re.search(r"_(buf|inv|dlygate)", self.master(instance)) is not None and len(signals) == 2

    def is_scan_flop(self, instance):
        return {"SCD", "SCE", "CLK"} <= set(self.macros[self.master(instance)]["pins"])

    def buffer_input(self, instance):
        for pin, data in self.macros[self.master(instance)]["pins"].items():
            if data["direction"] == "INPUT" and data["use"] == "SIGNAL":
                return self.pin_net.get((instance, pin))
        return None

    def clock_port(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [p for p in self.net_ports.get(net, []) if self.design["pins"][p].get("use") != "POWER"]
            if ports:
                return ports[0]
            driver = self.net_driver.get(net)
            if driver is None:
                return None
            gate = driver[0]
            if (gate, "CLK") in self.pin_net:
                net = self.pin_net[(gate, "CLK")]
            elif self.is_buffer(gate):
                net = self.buffer_input(gate)
            else:
                return None
        return None

    def data_source(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            if self.net_ports.get(net):
                return ("port", self.net_ports[net][0])
            driver = self.net_driver.get(net)
            if driver is None:
                return None
            if self.is_scan_flop(driver[0]):
                return ("flop", driver[0])
            if not self.is_buffer(driver[0]):
                return None
            net = self.buffer_input(driver[0])
        return None

    # scan inputs and ports reached from a net through buffers
    def forward(self, net):
        reached = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            reached.extend(("port", port) for port in self.net_ports.get(current, []))
            for instance, pin in self.net_loads.get(current, []):
                if self.is_buffer(instance):
                    output = [p for p, data in self.macros[self.master(instance)]["pins"].items()
                              if data["direction"] == "OUTPUT"]
                    for out_pin in output:
                        if (instance, out_pin) in self.pin_net:
                            pending.append(self.pin_net[(instance, out_pin)])
                elif pin == "SCD" and self.is_scan_flop(instance):
                    reached.append(("flop", instance))
        return reached


# CHECKS
def macro_units(design, report=None, plan=None):
    units = {}
    for name, component in design["components"].items():
        match = re.search(r"(u_cir\d+|u_steer\d)[./]u_macro$", name.replace("\\", ""))
        if match and component["master"].startswith("RM_IHPSG13"):
            units[match.group(1)] = component
    if report is None:
        return units
    if plan == CIR512:
        missing = sorted(set(CIR512_PLAN) - set(units))
        extra = sorted(set(units) - set(CIR512_PLAN))
        report.check("macros_found", not missing and not extra,
                     "all five SRAMs present, no other" if not missing and not extra
                     else f"missing {missing}, not in the plan {extra}")
        return units
    missing = sorted(set(MACRO_UNITS) - set(units))
    report.check("macros_found", not missing, "all eight SRAMs present" if not missing else f"missing {missing}")
    return units


def pin_side(macro, orient):
    width, height = macro["size"]
    placed_width, placed_height = placed_size(width, height, orient)
    sides = {}
    for data in macro["pins"].values():
        if data["use"] != "SIGNAL":
            continue
        for _, rect in data["shapes"]:
            x0, y0, x1, y1 = orient_rect(rect, width, height, orient, (0.0, 0.0))
            distances = {"west": x0, "east": placed_width - x1, "south": y0, "north": placed_height - y1}
            side = min(distances, key=distances.get)
            sides[side] = sides.get(side, 0) + 1
    return max(sides, key=sides.get) if sides else None


def check_outline(report, design, label):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check(f"{label}_aspect", abs(width / height - ASPECT_RATIO) <= 0.01 * ASPECT_RATIO,
                 f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")


def notch_of(design, quarter=NORTH_EAST):
    x0, y0, x1, y1 = design["die"]
    if quarter == NORTH_WEST:
        return (x0, (y0 + y1) / 2, (x0 + x1) / 2, y1)
    return ((x0 + x1) / 2, (y0 + y1) / 2, x1, y1)


def l_area(design):
    x0, y0, x1, y1 = design["die"]
    return 0.75 * (x1 - x0) * (y1 - y0)


def cell_area(design, macros):
    total = 0.0
    for component in design["components"].values():
        width, height = macros[component["master"]]["size"]
        total += width * height
    return total


def check_utilization(report, floorplan, placed, macros, tolerance=UTILIZATION_TOLERANCE):
    value = 100.0 * cell_area(floorplan, macros) / l_area(floorplan)
    report.check("floorplan_utilization",
                 abs(value - TARGET_UTILIZATION) <= tolerance,
                 f"cells and macros fill {value:.1f} % of the L "
                 f"(target {TARGET_UTILIZATION:.0f} +/- {tolerance:.0f})")
    report.info("placed_utilization", f"{100.0 * cell_area(placed, macros) / l_area(placed):.1f} % of the L "
                                      "after placement and its repairs")


def check_notch(report, design, layers, label, top_supply_layer, routed=False, quarter=NORTH_EAST):
    notch = notch_of(design, quarter)
    cells = [name for name, c in design["components"].items() if c["rect"] and overlap_area(c["rect"], notch) > 0]
    report.check(f"{label}_notch_cells", not cells,
                 "no cell in the notch" if not cells else f"{len(cells)} cells in the notch, such as {cells[0]}")

    hard = [b for b in design["blockages"] if b["kind"] == "placement" and not b["soft"]]
    report.check(f"{label}_notch_placement_blockage", any(covers(b["rect"], notch) for b in hard),
                 "a hard placement blockage covers the notch")

    # the pin layers may stop short of the inner edges by up to 1 um
    if quarter == NORTH_WEST:
        inner = (notch[0], notch[1] + 1.0, notch[2] - 1.0, notch[3])
    else:
        inner = (notch[0] + 1.0, notch[1] + 1.0, notch[2], notch[3])
    wanted = layers[:layers.index(top_supply_layer) + 1]
    uncovered = [layer for layer in wanted
                 if not any(b["kind"] == "layer" and b["layer"] == layer and covers(b["rect"], inner)
                            for b in design["blockages"])]
    # The flow takes the routing blockages out before routing, so a routed layout
    # has none, and make targets looks for wires in its notch instead.
    if routed:
        report.info(f"{label}_notch_routing_blockages", "not checked on a routed layout")
    else:
        report.check(f"{label}_notch_routing_blockages", not uncovered,
                     f"routing blockages on {wanted[0]} to {wanted[-1]}" if not uncovered
                     else f"no routing blockage over the notch on {uncovered}")

    pins = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and any(overlap_area(r, notch) > 0 for _, r in pin["shapes"])]
    report.check(f"{label}_notch_pins", not pins,
                 "no pin in the notch" if not pins else f"pins in the notch: {pins[:5]}")

    grid = [s for s in design["special"] if
            (s["kind"] == "wire" and overlap_area(s["rect"], notch) > 0) or
            (s["kind"] == "via" and notch[0] < s["point"][0] < notch[2] and notch[1] < s["point"][1] < notch[3])]
    report.check(f"{label}_notch_grid", not grid,
                 "no supply wire or via in the notch" if not grid else f"{len(grid)} supply shapes in the notch")


def check_macros(report, design, macros, units, quarter=NORTH_EAST):
    x0, y0, x1, y1 = design["die"]
    notch = notch_of(design, quarter)
    clearance = CIR5_CLEARANCE[quarter]
    for unit, (master, orient, side) in MACRO_PLANS[quarter].items():
        component = units.get(unit)
        if component is None:
            continue
        facing = pin_side(macros[component["master"]], component.get("orient", "N"))
        report.check(f"{unit}_orientation",
                     component["master"] == master and component.get("orient") == orient and facing == side
                     and component["status"] == "FIXED",
                     f"{component['master']} {component.get('orient')} {component['status']}, pins face {facing} "
                     f"(plan: {orient}, pins {side}, fixed)")

    def rect(unit):
        return units[unit]["rect"] if unit in units and units[unit]["rect"] else None

    if quarter == NORTH_EAST:
        places = {
            "u_cir0": lambda r: r[3] >= y1 - MACRO_EDGE_REACH and r[2] <= notch[0] and r[1] >= notch[1],
            "u_cir1": lambda r: r[3] >= y1 - MACRO_EDGE_REACH and r[2] <= notch[0] and r[1] >= notch[1],
            "u_cir2": lambda r: r[0] <= x0 + MACRO_EDGE_REACH and rect("u_cir3") is not None and r[1] > rect("u_cir3")[3],
            "u_cir3": lambda r: r[0] <= x0 + MACRO_EDGE_REACH,
            "u_cir4": lambda r: r[2] >= x1 - MACRO_EDGE_REACH and r[3] <= notch[1]
                                and rect("u_steer1") is not None and r[1] > rect("u_steer1")[3],
            "u_cir5": lambda r: notch[1] - MACRO_EDGE_REACH <= r[3] <= notch[1] and r[0] >= notch[0]
                                and rect("u_cir4") is not None and rect("u_cir4")[0] - r[2] >= clearance - 1e-6,
            "u_steer0": lambda r: r[0] <= x0 + MACRO_EDGE_REACH and r[1] <= y0 + MACRO_EDGE_REACH,
            "u_steer1": lambda r: r[2] >= x1 - MACRO_EDGE_REACH and r[1] <= y0 + MACRO_EDGE_REACH,
        }
        wording = {
            "u_cir0": "north edge of the west wing", "u_cir1": "north edge of the west wing",
            "u_cir2": "west edge, above u_cir3", "u_cir3": "west edge",
            "u_cir4": "east edge of the south part, above u_steer1",
            "u_cir5": f"under the notch's south edge, {clearance:.0f} um clear of u_cir4",
            "u_steer0": "south-west corner", "u_steer1": "south-east corner",
        }
    else:
        # The derivative's plan is mainline's mirrored, but for u_cir4, which stands as high on the
        # west edge as the notch's keep-out allows, and u_cir5, whose east halo must end short of
        # the notch's south pins.
        pins_start = notch[2] - FRONT_END_REACH[quarter]
        places = {
            "u_cir0": lambda r: r[3] >= y1 - MACRO_EDGE_REACH and r[0] >= notch[2] and r[1] >= notch[1],
            "u_cir1": lambda r: r[3] >= y1 - MACRO_EDGE_REACH and r[0] >= notch[2] and r[1] >= notch[1],
            "u_cir2": lambda r: r[2] >= x1 - MACRO_EDGE_REACH and rect("u_cir3") is not None
                                and r[1] > rect("u_cir3")[3],
            "u_cir3": lambda r: r[2] >= x1 - MACRO_EDGE_REACH,
            "u_cir4": lambda r: r[0] <= x0 + MACRO_EDGE_REACH and notch[1] - MACRO_EDGE_REACH <= r[3] <= notch[1]
                                and rect("u_steer1") is not None and r[1] > rect("u_steer1")[3],
            "u_cir5": lambda r: notch[1] - MACRO_EDGE_REACH <= r[3] <= notch[1] and r[2] + HALO <= pins_start
                                and rect("u_cir4") is not None and r[0] - rect("u_cir4")[2] >= clearance - 1e-6,
            "u_steer0": lambda r: r[2] >= x1 - MACRO_EDGE_REACH and r[1] <= y0 + MACRO_EDGE_REACH,
            "u_steer1": lambda r: r[0] <= x0 + MACRO_EDGE_REACH and r[1] <= y0 + MACRO_EDGE_REACH,
        }
        wording = {
            "u_cir0": "north edge of the east wing", "u_cir1": "north edge of the east wing",
            "u_cir2": "east edge, above u_cir3", "u_cir3": "east edge",
            "u_cir4": "west edge of the south part, up to the notch, above u_steer1",
            "u_cir5": f"under the notch's south edge, {clearance:.0f} um clear of u_cir4, "
                      f"its halo west of x = {pins_start:.2f}",
            "u_steer0": "south-east corner", "u_steer1": "south-west corner",
        }
    for unit, test in places.items():
        r = rect(unit)
        if r is None:
            report.check(f"{unit}_place", False, "not placed")
            continue
        report.check(f"{unit}_place", test(r),
                     f"({r[0]:.2f}, {r[1]:.2f}) to ({r[2]:.2f}, {r[3]:.2f}), plan: {wording[unit]}")

    placed = [(u, rect(u)) for u in MACRO_UNITS if rect(u)]
    clashes = [f"{a}/{b}" for i, (a, ra) in enumerate(placed) for b, rb in placed[i + 1:] if overlap_area(ra, rb) > 0]
    outside = [u for u, r in placed if r[0] < x0 or r[1] < y0 or r[2] > x1 or r[3] > y1]
    report.check("macros_legal", not clashes and not outside,
                 "inside the die, no overlap" if not clashes and not outside else f"overlaps {clashes}, outside {outside}")


def read_die_area_limit(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal:
            return float(goal["max"])
    raise CheckError(f"{limits_path} has no die_area_um2 goal")


def check_die_area(report, design, limit):
    x0, y0, x1, y1 = design["die"]
    area = (x1 - x0) * (y1 - y0)
    report.check("die_area", area <= limit, f"die {area:,.0f} um2 (at most {limit:,.0f})")


def core_of(design):
    x0, y0, x1, y1 = design["die"]
    return (x0 + CORE_MARGIN[0], y0 + CORE_MARGIN[1], x1 - CORE_MARGIN[0], y1 - CORE_MARGIN[1])


def check_macros_cir512(report, design, macros, units):
    for unit, (master, orient, side) in CIR512_PLAN.items():
        component = units.get(unit)
        if component is None:
            continue
        facing = pin_side(macros[component["master"]], component.get("orient", "N"))
        report.check(f"{unit}_orientation",
                     component["master"] == master and component.get("orient") == orient and facing == side
                     and component["status"] == "FIXED",
                     f"{component['master']} {component.get('orient')} {component['status']}, pins face {facing} "
                     f"(plan: {master}, {orient}, pins {side}, fixed)")

    def rect(unit):
        return units[unit]["rect"] if unit in units and units[unit]["rect"] else None

    def near(value, edge, grid):
        return edge - grid - 1e-6 < value <= edge + 1e-6

    core = core_of(design)
    notch = notch_of(design, NORTH_EAST)
    keepout_x, keepout_y = notch[0] - CORE_MARGIN[0], notch[1] - CORE_MARGIN[1]
    places = {
        "u_cir01": lambda r: abs(r[0] - core[0]) < 1e-6 and near(r[3], core[3], ROW_HEIGHT),
        "u_cir23": lambda r: rect("u_cir01") is not None and abs(r[1] - rect("u_cir01")[1]) < 1e-6
                             and HALO - 1e-6 <= r[0] - rect("u_cir01")[2] <= HALO + SITE_WIDTH
                             and r[2] <= keepout_x,
        "u_cir45": lambda r: near(r[2], core[2], SITE_WIDTH) and near(r[3], keepout_y, ROW_HEIGHT),
        "u_steer0": lambda r: abs(r[0] - core[0]) < 1e-6 and abs(r[1] - core[1]) < 1e-6,
        "u_steer1": lambda r: near(r[2], core[2], SITE_WIDTH) and abs(r[1] - core[1]) < 1e-6,
    }
    wording = {
        "u_cir01": "north-west corner of the core",
        "u_cir23": "east of u_cir01, one halo apart, west of the notch's keep-out",
        "u_cir45": "east edge of the core, top under the notch's keep-out",
        "u_steer0": "south-west corner of the core", "u_steer1": "south-east corner of the core",
    }
    for unit, test in places.items():
        r = rect(unit)
        if r is None:
            report.check(f"{unit}_place", False, "not placed")
            continue
        report.check(f"{unit}_place", test(r),
                     f"({r[0]:.2f}, {r[1]:.2f}) to ({r[2]:.2f}, {r[3]:.2f}), plan: {wording[unit]}")

    # u_cir45's pins face u_steer1's across the south part: both channels must fit between them.
    if rect("u_cir45") and rect("u_steer1"):
        room = rect("u_cir45")[1] - rect("u_steer1")[3]
        report.check("u_cir45_above_u_steer1", room >= 2 * PIN_SIDE_CHANNEL,
                     f"{room:.2f} um between them, {room - 2 * PIN_SIDE_CHANNEL:.2f} um beyond both channels")

    placed = [(u, rect(u)) for u in CIR512_PLAN if rect(u)]
    clashes = [f"{a}/{b}" for i, (a, ra) in enumerate(placed) for b, rb in placed[i + 1:]
               if overlap_area((ra[0] - HALO, ra[1] - HALO, ra[2] + HALO, ra[3] + HALO), rb) > 1e-6]
    outside = [u for u, r in placed if r[0] < core[0] - 1e-6 or r[1] < core[1] - 1e-6
               or r[2] > core[2] + 1e-6 or r[3] > core[3] + 1e-6
               or overlap_area(r, (keepout_x, keepout_y, notch[2], notch[3])) > 0]
    report.check("macros_legal", not clashes and not outside,
                 "inside the core, out of the notch's keep-out, a halo apart" if not clashes and not outside
                 else f"within a halo {clashes}, outside the core or in the keep-out {outside}")


def check_pins_cir512(report, design, units):
    notch = notch_of(design, NORTH_EAST)
    x0, y0, x1, y1 = design["die"]
    members = {group: [] for group, _ in PIN_GROUPS}
    unassigned = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = [group for group, patterns in PIN_GROUPS
                 if any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns)]
        if len(found) != 1:
            unassigned.append(name)
        else:
            members[found[0]].append(name)
    report.check("pin_groups", not unassigned,
                 "every port is in one pin group" if not unassigned else f"ports in no or several groups: {unassigned[:5]}")
    counts = {group: len(names) for group, names in members.items()}
    report.check("pin_counts", counts == CIR512_PIN_COUNTS,
                 ", ".join(f"{counts[g]} {g}" for g in counts) + f" (plan: {', '.join(map(str, CIR512_PIN_COUNTS.values()))})")

    def sides(names, test):
        bad = []
        for name in names:
            shapes = design["pins"][name]["shapes"]
            if not shapes or not all(test(layer, r) for layer, r in shapes):
                bad.append(name)
        return bad

    tolerance = 1e-3
    corner_x, corner_y = notch[0], notch[1]
    near, far = CIR512_FRONT_END_SPAN

    def on_notch_west(layer, r):
        return (layer == "Metal3" and abs(r[2] - corner_x) < tolerance
                and corner_y + near - PIN_SNAP <= r[1] and r[3] <= corner_y + far + PIN_SNAP)

    def on_notch_south(layer, r):
        return (layer == "Metal2" and abs(r[3] - corner_y) < tolerance
                and corner_x + near - PIN_SNAP <= r[0] and r[2] <= corner_x + far + PIN_SNAP)

    front = members["front_end"]
    west_edge = [n for n in front if not sides([n], on_notch_west)]
    south_edge = [n for n in front if not sides([n], on_notch_south)]
    wrong = [n for n in front if n in west_edge and n in south_edge]
    on_west, on_south = len(front) - len(west_edge), len(front) - len(south_edge)
    report.check("pins_front_end", front and not wrong and on_west == on_south,
                 f"{on_south} beat, sign and marker pins on the notch's south edge (Metal2) and {on_west} on its west "
                 f"edge (Metal3), {near:.0f} to {far:.0f} um from its corner" if not wrong
                 else f"off both inner edges or on the wrong layer: {wrong[:5]}")

    west_steer = units["u_steer0"]["rect"][2] + AHB_INSET if "u_steer0" in units else x1
    east_steer = units["u_steer1"]["rect"][0] - AHB_INSET if "u_steer1" in units else x0
    south = sides(members["ahb_record"], lambda layer, r: layer == "Metal2" and abs(r[1] - y0) < tolerance
                  and west_steer - PIN_SNAP <= r[0] and r[2] <= east_steer + PIN_SNAP)
    report.check("pins_ahb_record", members["ahb_record"] and not south,
                 f"{len(members['ahb_record'])} AHB and record pins on the south edge (Metal2), {AHB_INSET:.0f} um "
                 f"inside the steering SRAMs" if not south else f"misplaced: {south[:5]}")

    low = notch[1] - CIR512_WEST_SPAN / 2 - PIN_SNAP
    high = notch[1] + CIR512_WEST_SPAN / 2 + PIN_SNAP
    if "u_steer0" in units:
        low = max(low, units["u_steer0"]["rect"][3] + PIN_SIDE_CHANNEL)
    if "u_cir01" in units:
        high = min(high, units["u_cir01"]["rect"][1] - PIN_SIDE_CHANNEL)
    west = sides(members["clock_reset_scan"], lambda layer, r: layer == "Metal3" and abs(r[0] - x0) < tolerance
                 and low <= r[1] and r[3] <= high)
    report.check("pins_clock_reset_scan", members["clock_reset_scan"] and not west,
                 f"{len(members['clock_reset_scan'])} clock, reset and scan pins on the west edge (Metal3) within "
                 f"{CIR512_WEST_SPAN:.0f} um centred on the notch's height, clear of the macros' channels"
                 if not west else f"misplaced: {west[:5]}")


def check_keepouts(report, design, macros, units):
    intruders = []
    for unit, component in units.items():
        r = component["rect"]
        side = pin_side(macros[component["master"]], component.get("orient", "N"))
        reach = {s: PIN_SIDE_CHANNEL if s == side else HALO for s in ("west", "east", "south", "north")}
        keepout = (r[0] - reach["west"], r[1] - reach["south"], r[2] + reach["east"], r[3] + reach["north"])
        for name, cell in design["components"].items():
            if cell["rect"] is None or macros[cell["master"]]["class"] == "BLOCK":
                continue
            if overlap_area(cell["rect"], keepout) > 0:
                intruders.append(f"{name} at {unit}")
    report.check("macro_keepouts", not intruders,
                 f"no cell within {HALO:.0f} um of a macro, {PIN_SIDE_CHANNEL:.0f} um on its pin side"
                 if not intruders else f"{len(intruders)} cells in halos, such as {intruders[0]}")


def check_supply_pins(report, design, macros, units):
    vias = [s for s in design["special"] if s["kind"] == "via"]
    by_net = {}
    for via in vias:
        by_net.setdefault(via["net"], []).append(via)
    misses = []
    for unit, component in units.items():
        macro = macros[component["master"]]
        width, height = macro["size"]
        for pin, data in macro["pins"].items():
            if data["use"] not in ("POWER", "GROUND"):
                continue
            net = "VSS" if data["use"] == "GROUND" else "VDD"
            for layer, local in data["shapes"]:
                r = orient_rect(local, width, height, component["orient"], component["origin"])
                hit = any(design["vias"].get(v["name"], (None,))[0] == layer and
                          r[0] <= v["point"][0] <= r[2] and r[1] <= v["point"][1] <= r[3]
                          for v in by_net.get(net, []))
                if not hit:
                    misses.append(f"{unit}/{pin}")
    report.check("sram_supply_pins", not misses,
                 "every SRAM supply pin shape has a via of its net" if not misses
                 else f"{len(misses)} supply pin shapes without a via, such as {misses[0]}")


def check_pins(report, design, units, quarter=NORTH_EAST):
    notch = notch_of(design, quarter)
    x0, y0, x1, y1 = design["die"]
    reach = FRONT_END_REACH[quarter]

    members = {group: [] for group, _ in PIN_GROUPS}
    unassigned = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = [group for group, patterns in PIN_GROUPS
                 if any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns)]
        if len(found) != 1:
            unassigned.append(name)
        else:
            members[found[0]].append(name)
    report.check("pin_groups", not unassigned,
                 "every port is in one pin group" if not unassigned else f"ports in no or several groups: {unassigned[:5]}")

    def bad_pins(names, test):
        bad = []
        for name in names:
            shapes = design["pins"][name]["shapes"]
            if not shapes or not all(test(r) for _, r in shapes):
                bad.append(name)
        return bad

    tolerance = 1e-3
    # The inner edges meet at the notch's south-west corner in mainline and at its south-east
    # corner in the derivative, and the pins stand outside the notch.
    if quarter == NORTH_WEST:
        corner_x, corner_y = notch[2], notch[1]
        front = bad_pins(members["front_end"], lambda r:
                         (abs(r[0] - corner_x) < tolerance and r[1] >= corner_y and r[3] <= corner_y + reach) or
                         (abs(r[3] - corner_y) < tolerance and r[0] >= corner_x - reach and r[2] <= corner_x))
    else:
        corner_x, corner_y = notch[0], notch[1]
        front = bad_pins(members["front_end"], lambda r:
                         (abs(r[2] - corner_x) < tolerance and r[1] >= corner_y and r[3] <= corner_y + reach) or
                         (abs(r[3] - corner_y) < tolerance and r[0] >= corner_x and r[2] <= corner_x + reach))
    report.check("pins_front_end", not front and members["front_end"],
                 f"{len(members['front_end'])} beat, sign and marker pins on the notch's inner edges within "
                 f"{reach:.0f} um of its corner" if not front else f"misplaced: {front[:5]}")

    west_steer, east_steer = ("u_steer1", "u_steer0") if quarter == NORTH_WEST else ("u_steer0", "u_steer1")
    south_west = units[west_steer]["rect"][2] if west_steer in units else x1
    south_east = units[east_steer]["rect"][0] if east_steer in units else x0
    south = bad_pins(members["ahb_record"], lambda r: abs(r[1] - y0) < tolerance and south_west <= r[0]
                     and r[2] <= south_east)
    report.check("pins_ahb_record", not south and members["ahb_record"],
                 f"{len(members['ahb_record'])} AHB and record pins on the south edge between the steering SRAMs"
                 if not south else f"misplaced: {south[:5]}")

    # In the derivative the west edge below the notch is shared with u_steer1 and u_cir4, and
    # the pins must keep out of their channel and halo.
    if quarter == NORTH_WEST:
        gap_low = units["u_steer1"]["rect"][3] + PIN_SIDE_CHANNEL if "u_steer1" in units else y1
        gap_high = units["u_cir4"]["rect"][1] - HALO if "u_cir4" in units else y0
        span = "u_steer1's channel and u_cir4's halo"
    else:
        gap_low = units["u_cir3"]["rect"][3] if "u_cir3" in units else y1
        gap_high = units["u_cir2"]["rect"][1] if "u_cir2" in units else y0
        span = "u_cir3 and u_cir2"
    west = bad_pins(members["clock_reset_scan"], lambda r: abs(r[0] - x0) < tolerance and gap_low <= r[1]
                    and r[3] <= gap_high)
    report.check("pins_clock_reset_scan", not west and members["clock_reset_scan"],
                 f"{len(members['clock_reset_scan'])} clock, reset and scan pins on the west edge between {span}"
                 if not west else f"misplaced: {west[:5]}")


def check_layers(report, design, layers, settings, routing):
    top = routing["top_layer"]
    top_supply = routing.get("top_supply_layer", top)
    maximum = settings.get("MAX_ROUTING_LAYER")
    minimum = settings.get("MIN_ROUTING_LAYER")
    report.check("routing_layer_settings",
                 maximum == top and minimum in layers and layers.index(minimum) <= layers.index(top),
                 f"MIN_ROUTING_LAYER {minimum}, MAX_ROUTING_LAYER {maximum}, top signal layer {top}")
    high_pins = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")
                 and any(layers.index(l) > layers.index(top) for l, _ in p["shapes"] if l in layers)]
    report.check("signal_pin_layers", not high_pins,
                 f"signal pins on {top} or below" if not high_pins else f"pins above {top}: {high_pins[:5]}")
    limit = layers.index(top_supply)
    high = {s["layer"] for s in design["special"] if s["kind"] == "wire" and s["layer"] in layers
            and layers.index(s["layer"]) > limit}
    high |= {design["vias"][s["name"]][1] for s in design["special"] if s["kind"] == "via"
             and design["vias"].get(s["name"], (None, None))[1] in layers
             and layers.index(design["vias"][s["name"]][1]) > limit}
    supply_pins = {l for p in design["pins"].values() if p["use"] in ("POWER", "GROUND") for l, _ in p["shapes"]}
    report.check("supply_layers", not high and supply_pins == {top_supply},
                 f"grid up to {top_supply}, supply pins on {sorted(supply_pins)}" if not high
                 else f"supply shapes on {sorted(high)}")


def check_scan(report, design, macros, taken=()):
    netlist = Netlist(design, macros)
    # Spare flops stand unconnected for later changes and join no chain, unless a metal-only
    # change took them into use, which its list of spares says.
    spares = {name for name in design["components"]
              if netlist.is_scan_flop(name) and SPARE.match(name) and name not in taken}
    flops = {name for name in design["components"] if netlist.is_scan_flop(name)} - spares
    plain = [name for name, c in design["components"].items()
             if re.search(r"_df", c["master"]) and not netlist.is_scan_flop(name)]
    report.check("scan_flops", not plain and flops,
                 f"{len(flops)} scan flops, no plain flop" if not plain else f"{len(plain)} plain flops, such as {plain[0]}")

    chains = {}
    faults = []
    for index in range(CLK_CHAINS + 1):
        port = f"scan_in[{index}]"
        if port not in design["pins"] or design["pins"][port]["net"] is None:
            faults.append(f"{port} is missing or unconnected")
            continue
        members = []
        reached = netlist.forward(design["pins"][port]["net"])
        while True:
            next_flops = [item for kind, item in reached if kind == "flop"]
            chain_end = f"scan_out[{index}]" in [item for kind, item in reached if kind == "port"]
            other_outs = [item for kind, item in reached if kind == "port" and item.startswith("scan_out")
                          and item != f"scan_out[{index}]"]
            if len(next_flops) == 1 and not chain_end and not other_outs:
                flop = next_flops[0]
                if flop in members:
                    faults.append(f"chain {index} loops at {flop}")
                    break
                members.append(flop)
                q_net = netlist.pin_net.get((flop, "Q")) or netlist.pin_net.get((flop, "Q_N"))
                reached = netlist.forward(q_net) if q_net else []
                continue
            if chain_end and not next_flops and not other_outs and members:
                chains[index] = members
            else:
                faults.append(f"chain {index} breaks after {len(members)} flops "
                              f"(reaches {len(next_flops)} scan inputs, scan ports {other_outs})")
            break
    report.check("scan_chains_traced", not faults and len(chains) == CLK_CHAINS + 1,
                 "scan_in[i] reaches scan_out[i] through one scan input per flop for all nine chains"
                 if not faults else "; ".join(faults[:3]))
    if faults:
        return

    stitched = [flop for members in chains.values() for flop in members]
    duplicates = len(stitched) - len(set(stitched))
    left_out = flops - set(stitched)
    chained_spares = spares & set(stitched)
    report.check("scan_coverage", not duplicates and not left_out and not chained_spares,
                 f"all {len(flops)} scan flops in exactly one chain, {len(spares)} spare flops in none"
                 if not duplicates and not left_out and not chained_spares
                 else f"{len(left_out)} flops in no chain, {duplicates} in two, {len(chained_spares)} spare flops in one")

    domains = {flop: netlist.clock_port(flop) for flop in stitched}
    mixed = []
    for index, members in chains.items():
        wanted = "hclk" if index == CLK_CHAINS else "clk"
        wrong = [flop for flop in members if domains[flop] != wanted]
        if wrong:
            mixed.append(f"chain {index} has {len(wrong)} flops not on {wanted}")
    report.check("scan_domains", not mixed,
                 f"chains 0 to {CLK_CHAINS - 1} on clk, chain {CLK_CHAINS} on hclk" if not mixed else "; ".join(mixed))

    lengths = [len(chains[i]) for i in range(CLK_CHAINS)]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.check("scan_balance", spread <= CHAIN_BALANCE,
                 f"clk chains of {min(lengths)} to {max(lengths)} flops ({100 * spread:.1f} % apart), "
                 f"hclk chain of {len(chains[CLK_CHAINS])}")

    ends = []
    for index, members in chains.items():
        last = members[-1]
        source = netlist.data_source(last, "D")
        first_stage = source is not None and (
            (source[0] == "port" and not source[1].startswith("scan_")) or
            (source[0] == "flop" and domains.get(source[1], netlist.clock_port(source[1])) != domains[last]))
        if first_stage:
            ends.append(f"chain {index} ends on {last}")
    report.check("scan_chain_ends", not ends,
                 "no chain ends on a flop that samples a port or the other clock" if not ends else "; ".join(ends))


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Checks the floorplan and placed DEF against the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", required=True, nargs="+", help="technology, cell and SRAM LEF files")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--limits", required=True, help="the sign-off limits file")
    parser.add_argument("--routed", action="store_true", help="the placed DEF is a routed layout")
    parser.add_argument("--spares-used", help="list of the spares that a metal-only change took into use")
    parser.add_argument("--notch", choices=(NORTH_EAST, NORTH_WEST), default=NORTH_EAST,
                        help="the notched quarter: north-east for mainline's layout, north-west for the derivative's")
    parser.add_argument("--plan", choices=(CIR512,),
                        help="a derivative's own macro and pin plan: cir512 for the three 512-word CIR SRAMs")
    args = parser.parse_args()
    if args.plan == CIR512 and args.notch != NORTH_EAST:
        parser.error("the cir512 plan has the north-east notch")

    report = Report()
    try:
        layers, _, macros = read_lef(args.lef)
        settings, routing = read_settings(args.config, args.limits)
        floorplan = read_def(args.floorplan, macros)
        placed = read_def(args.placed, macros)
        taken = {spare.spare for spare in read_spares_used(args.spares_used)} if args.spares_used else set()
        die_area_limit = read_die_area_limit(args.limits) if args.plan == CIR512 else None
    except (CheckError, OSError, ValueError, KeyError, SpareListError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    top_supply_layer = routing.get("top_supply_layer", routing["top_layer"])
    if top_supply_layer not in layers:
        print(f"FAIL inputs: supply layer {top_supply_layer} is not in the LEF")
        return 1
    report.check("inputs", True, f"{len(floorplan['components'])} components at the floorplan, "
                                 f"{len(placed['components'])} placed")

    try:
        check_outline(report, placed, "placed")
        if args.plan == CIR512:
            check_die_area(report, placed, die_area_limit)
            check_utilization(report, floorplan, placed, macros, CIR512_UTILIZATION_TOLERANCE)
        else:
            check_utilization(report, floorplan, placed, macros)
        for label, design in (("floorplan", floorplan), ("placed", placed)):
            check_notch(report, design, layers, label, top_supply_layer, args.routed and label == "placed", args.notch)
        units = macro_units(placed, report, args.plan)
        if args.plan == CIR512:
            check_macros_cir512(report, placed, macros, units)
        else:
            check_macros(report, placed, macros, units, args.notch)
        check_keepouts(report, placed, macros, units)
        check_supply_pins(report, floorplan, macros, macro_units(floorplan))
        if args.plan == CIR512:
            check_pins_cir512(report, placed, units)
        else:
            check_pins(report, placed, units, args.notch)
        check_layers(report, placed, layers, settings, routing)
        check_scan(report, placed, macros, taken)
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check: {error!r}")
        return 1

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failing checks")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
