#!/usr/bin/env python3
"""Binds a metal-only change to spare cells of a routed layout and writes the stage's edit list."""
import argparse
import collections
import fnmatch
import json
import math
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "L_HI", "L_LO", "GCLK"}
SPARE = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
KIND_OF_MASTER = {
    "sg13g2_sdfrbpq_1": "sdfrbpq", "sg13g2_a22oi_1": "a22oi", "sg13g2_inv_1": "inv",
    "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2", "sg13g2_o21ai_1": "o21ai",
    "sg13g2_nand3_1": "nand3", "sg13g2_nand4_1": "nand4", "sg13g2_nor4_1": "nor4",
    "sg13g2_a21oi_1": "a21oi", "sg13g2_buf_4": "buf4",
}
MASTER_OF_KIND = {kind: master for master, kind in KIND_OF_MASTER.items()}

# A gate of one kind may be built from a spare of another, with inputs joined or tied. Each entry
# maps the spare's input pins to the gate's pins, to "0" or "1", keeping the output pin.
SUBSTITUTES = {
    "inv": [("nand2", {"A": "A", "B": "A"}), ("nor2", {"A": "A", "B": "A"}),
            ("nand3", {"A": "A", "B": "A", "C": "A"}), ("nor4", {"A": "A", "B": "A", "C": "A", "D": "A"}),
            ("nand4", {"A": "A", "B": "A", "C": "A", "D": "A"}),
            ("a22oi", {"A1": "A", "A2": "A", "B1": "0", "B2": "0"}),
            ("a21oi", {"A1": "A", "A2": "A", "B1": "0"}),
            ("o21ai", {"A1": "A", "A2": "A", "B1": "1"})],
    "a21oi": [("a22oi", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B1"})],
    "nand2": [("nand3", {"A": "A", "B": "B", "C": "1"}), ("nand4", {"A": "A", "B": "B", "C": "1", "D": "1"}),
              ("o21ai", {"A1": "A", "A2": "0", "B1": "B"}),
              ("a22oi", {"A1": "A", "A2": "B", "B1": "0", "B2": "0"})],
    "nor2": [("nor4", {"A": "A", "B": "B", "C": "0", "D": "0"}), ("a21oi", {"A1": "A", "A2": "A", "B1": "B"}),
             ("a22oi", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "nand3": [("nand4", {"A": "A", "B": "B", "C": "C", "D": "1"})],
}
SUBSTITUTE_PENALTY_UM = 40.0
OTHER_CLUSTER_PENALTY_UM = 150.0
FANOUT_LIMIT = 8
LATE_WEIGHT = 30.0


def plain(name):
    return name.replace("\\", "").strip()


# NETLISTS
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[plain(name)] = (master, pins)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def read_def_places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            places[plain(name)] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    return places


def read_def_layers(path):
    """Routing layers and vias of each net's wiring."""
    text = open(path).read()
    section = text.split("\nNETS", 1)[1].split("END NETS", 1)[0]
    layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        route = match.group(2).split("+ ROUTED", 1)[1] if "+ ROUTED" in match.group(2) else ""
        used = set(re.findall(r"(?:^|NEW)\s+(\w+) ", route))
        used.update(re.findall(r"\)\s+((?:Top)?Via\d)\w*", route))
        layers[plain(match.group(1))] = used
    return layers


# PATCH NETLIST
def read_patch(path, module):
    text = open(path).read()
    body = re.search(r"module\s+" + re.escape(module) + r"\b(.*?)endmodule", text, re.S).group(1)
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        expanded = []
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                expanded += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                expanded.append(name)
        (inputs if direction == "input" else outputs).update(expanded)
    gates = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        gates[plain(name)] = (master, {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})
    assigns = dict((plain(a), plain(b)) for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
    return inputs, outputs, gates, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--patch-netlist", required=True)
    parser.add_argument("--binding", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--spares-used", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-log", required=True, help="placement log with the stitched chain lengths")
    args = parser.parse_args()

    binding = json.load(open(args.binding))
    cells, drivers, loads = read_netlist(args.layout_netlist)
    places = read_def_places(args.layout_def)
    layers = read_def_layers(args.layout_def)
    held_layers = set(binding.get("held_layers", []))
    allow_held = binding.get("allow_held", {})

    def held(net):
        """Layers above the change's reach that a net's wiring uses."""
        return sorted(layers.get(net, set()) & held_layers)

    # A net may keep the change from a held layer only where the binding allows that layer for it.
    def allowance(net):
        entries = [entry for pattern, entry in allow_held.items()
                   if pattern == net or ("*" in pattern and fnmatch.fnmatchcase(net, pattern))]
        for entry in entries:
            if set(held(net)) <= set(entry["layers"]):
                return entry["reason"]
        return None

    def routable(net):
        return not held(net) or allowance(net) is not None
    inputs, outputs, gates, assigns = read_patch(args.patch_netlist, binding["module"])
    failures = []

    # BUFFERED INPUTS
    # An input that the change loads more than its net has room for is read through a buffer.
    for port in binding.get("buffered_inputs", []):
        buffered = f"{port}_buffered"
        for gate, (master, pins) in gates.items():
            for pin, net in pins.items():
                if net == port and pin not in OUTPUT_PINS:
                    pins[pin] = buffered
        gates[f"buffer_{re.sub(r'[^A-Za-z0-9]', '_', port)}"] = (MASTER_OF_KIND["buf4"], {"A": port, "X": buffered})

    def where(cell):
        if cell not in places:
            failures.append(f"cell {cell} has no place in the layout")
            return (0.0, 0.0)
        return places[cell][1:]

    # BOUND NETS
    # Each input of the change is a net of the layout, each output drives pins of the layout.
    register = binding["register"]
    for port in sorted(inputs):
        if port == register["q"]:
            continue
        if port not in binding["inputs"]:
            failures.append(f"input {port} of the change has no net")
        elif binding["inputs"][port] not in drivers:
            failures.append(f"input {port}: net {binding['inputs'][port]} has no driver in the layout")
    for port in sorted(outputs):
        if port != register["d"] and port not in binding["outputs"]:
            failures.append(f"output {port} of the change drives no pin")

    # The pins that are tied low and the pins that the outputs take over must not lie in the
    # fan-in of an input that the change reads, or the edit would change its own inputs.
    moved_pins = [pin.rsplit("/", 1) for pin in binding["tie_low"]]
    for targets in binding["outputs"].values():
        moved_pins += [pin.rsplit("/", 1) for pin in targets]
    moved_cells = {cell for cell, _ in moved_pins}
    for cell, pin in moved_pins:
        if cell not in cells or pin not in cells[cell][1]:
            failures.append(f"pin {cell}/{pin} is not in the layout")

    # A net that the change touches is routed anew below the held layers, so it must have no
    # wire there, or the held layers change.
    for port, net in binding["inputs"].items():
        if not routable(net):
            failures.append(f"input {port}: net {net} has wire on {', '.join(held(net))}")
    for cell, pin in moved_pins:
        net = cells.get(cell, (None, {}))[1].get(pin)
        if net and not routable(net):
            failures.append(f"pin {cell}/{pin}: net {net} has wire on {', '.join(held(net))}")
    moved_pins += [pin.rsplit("/", 1) for pin in binding.get("tie_high", [])]

    # Each input net keeps its loads but those moved away, and gains the change's.
    for port, net in binding["inputs"].items():
        kept = [(cell, pin) for cell, pin in loads.get(net, []) if [cell, pin] not in moved_pins]
        added = sum(1 for master, pins in gates.values() for pin, other in pins.items()
                    if other == port and pin not in OUTPUT_PINS)
        if len(kept) + added > FANOUT_LIMIT:
            failures.append(f"input {port}: net {net} would drive {len(kept) + added} loads, over {FANOUT_LIMIT}")
    moved_cells = {cell for cell, _ in moved_pins}

    def fan_in_cells(net, seen):
        driver = drivers.get(net)
        if not driver or driver[0] in seen:
            return
        cell = driver[0]
        master, pins = cells[cell]
        if "sdf" in master or master.startswith("RM_") or "tie" in master:
            return
        seen.add(cell)
        for pin, other in pins.items():
            if pin not in OUTPUT_PINS:
                fan_in_cells(other, seen)

    for port, net in binding["inputs"].items():
        if port in binding.get("cone_inputs", []):
            continue
        seen = set()
        fan_in_cells(net, seen)
        if seen & moved_cells:
            failures.append(f"input {port} ({net}) depends on a pin that the change moves")

    # PLACES OF THE CHANGE'S GATES
    # Each gate goes where its nets' other ends pull it, found by relaxation from the layout's pins.
    anchors = collections.defaultdict(list)
    for port, net in binding["inputs"].items():
        anchors[port].append(where(drivers[net][0]) if net in drivers else (0.0, 0.0))
    for port, targets in binding["outputs"].items():
        anchors[port] += [where(pin.rsplit("/", 1)[0]) for pin in targets]
    nets_of_gate = {name: [net for pin, net in pins.items()] for name, (_, pins) in gates.items()}
    register_name = register["name"]
    nets_of_gate[register_name] = [register["q"], register["d"]]
    # The register is pulled to the sinks of the clock leaves that could take it, as hard as a late net.
    leaf = re.compile(register["clock_leaves"])
    leaf_sinks = []
    for cell, (master, pins) in cells.items():
        clock = pins.get("CLK", "")
        if "sdf" in master and not SPARE.match(cell) and leaf.fullmatch(clock) and len(loads[clock]) < FANOUT_LIMIT \
                and routable(clock):
            leaf_sinks.append(where(cell))
    if leaf_sinks:
        anchors["clock leaf"] = [(sum(x for x, _ in leaf_sinks) / len(leaf_sinks),
                                  sum(y for _, y in leaf_sinks) / len(leaf_sinks))]
        nets_of_gate[register_name].append("clock leaf")
    gates_on_net = collections.defaultdict(list)
    for gate, nets in nets_of_gate.items():
        for net in nets:
            gates_on_net[net].append(gate)
    all_anchors = [point for points in anchors.values() for point in points]
    centre = (sum(x for x, _ in all_anchors) / len(all_anchors), sum(y for _, y in all_anchors) / len(all_anchors))
    # Nets after a late input pull harder, so that the gates on the late path sit together.
    late = set()
    frontier = list(binding.get("late_inputs", [])) + ["clock leaf"]
    while frontier:
        net = frontier.pop()
        if net in late:
            continue
        late.add(net)
        for gate in gates_on_net[net]:
            if gate == register_name:
                continue
            master, pins = gates[gate]
            if net in [other for pin, other in pins.items() if pin not in OUTPUT_PINS]:
                frontier += [other for pin, other in pins.items() if pin in OUTPUT_PINS]
    location = {gate: centre for gate in nets_of_gate}
    for _ in range(200):
        for gate, nets in nets_of_gate.items():
            total_weight = 0.0
            sum_x = sum_y = 0.0
            for net in nets:
                weight = LATE_WEIGHT if net in late else 1.0
                points = anchors.get(net, []) + [location[other] for other in gates_on_net[net] if other != gate]
                for x, y in points:
                    sum_x += weight * x
                    sum_y += weight * y
                    total_weight += weight
            if total_weight:
                location[gate] = (sum_x / total_weight, sum_y / total_weight)

    # SPARES
    free = {}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and match.group(2) in MASTER_OF_KIND:
            ties = [net for pin, net in cells.get(name, (None, {}))[1].items() if pin not in OUTPUT_PINS]
            if all(routable(net) for net in ties):
                free[name] = (match.group(1), match.group(2), x, y)
    first_clusters = set(binding["first_clusters"])

    def cost(gate_kind, gate_place, spare):
        cluster, kind, x, y = free[spare]
        distance = math.hypot(x - gate_place[0], y - gate_place[1])
        if kind != gate_kind:
            distance += SUBSTITUTE_PENALTY_UM
        if cluster not in first_clusters:
            distance += OTHER_CLUSTER_PENALTY_UM
        return distance

    def kind_of_gate(gate):
        if gate == register_name:
            return register["kind"]
        master = gates[gate][0]
        if master not in KIND_OF_MASTER:
            failures.append(f"gate {gate} is a {master}, which is no spare kind")
            return None
        return KIND_OF_MASTER[master]

    def pin_maps(gate_kind):
        options = [(gate_kind, None)]
        options += SUBSTITUTES.get(gate_kind, [])
        return options

    # Room on each input net: the fanout limit less the loads it keeps and the change's pins.
    room = {}
    for port, net in binding["inputs"].items():
        kept = [(cell, pin) for cell, pin in loads.get(net, []) if [cell, pin] not in moved_pins]
        added = sum(1 for master, pins in gates.values() for pin, other in pins.items()
                    if other == port and pin not in OUTPUT_PINS)
        room[port] = FANOUT_LIMIT - len(kept) - added

    def compatible(gate, spare_kind):
        gate_kind = kind_of_gate(gate)
        for kind, pin_map in pin_maps(gate_kind):
            if kind != spare_kind:
                continue
            # A substitute that joins inputs on a net of the layout needs room there for each extra pin.
            if pin_map and gate != register_name:
                joined = collections.Counter(gates[gate][1][source] for source in pin_map.values()
                                             if source not in ("0", "1"))
                if any(count > 1 and room.get(net, FANOUT_LIMIT) < count - 1 for net, count in joined.items()):
                    continue
            return pin_map, (0.0 if kind == gate_kind else SUBSTITUTE_PENALTY_UM)
        return None

    bound = {}
    pending = sorted(nets_of_gate)
    while pending:
        best = None
        for gate in pending:
            gate_kind = kind_of_gate(gate)
            if gate_kind is None:
                continue
            for spare_kind, pin_map in pin_maps(gate_kind):
                if compatible(gate, spare_kind) is None:
                    continue
                pin_map = compatible(gate, spare_kind)[0]
                for spare, (_, kind, _, _) in free.items():
                    if kind != spare_kind:
                        continue
                    value = cost(gate_kind, location[gate], spare)
                    if best is None or value < best[0]:
                        best = (value, gate, spare, pin_map)
        if best is None:
            failures.append(f"no spare left for {', '.join(pending)}")
            break
        _, gate, spare, pin_map = best
        bound[gate] = (spare, pin_map)
        pending.remove(gate)
        del free[spare]

    # IMPROVEMENT
    # Moves and swaps that shorten the nets, those after a late input counting more, until none does.

    def spare_place(spare):
        return places[spare][1:]

    def net_cost(net):
        points = list(anchors.get(net, []))
        points += [spare_place(bound[gate][0]) for gate in gates_on_net[net] if gate in bound]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return ((max(xs) - min(xs)) + (max(ys) - min(ys))) * (LATE_WEIGHT if net in late else 1.0)

    def gate_cost(gate):
        spare = bound[gate][0]
        penalty = compatible(gate, SPARE.match(spare).group(2))[1]
        if SPARE.match(spare).group(1) not in first_clusters:
            penalty += OTHER_CLUSTER_PENALTY_UM
        return penalty

    def total():
        return sum(net_cost(net) for net in gates_on_net) + sum(gate_cost(gate) for gate in bound)

    improved = True
    rounds = 0
    while improved and rounds < 50:
        improved = False
        rounds += 1
        for gate in sorted(bound):
            here = total()
            own = bound[gate]
            for spare in list(free):
                option = compatible(gate, free[spare][1])
                if option is None:
                    continue
                bound[gate] = (spare, option[0])
                if total() < here - 1e-6:
                    free[own[0]] = (SPARE.match(own[0]).group(1), SPARE.match(own[0]).group(2)) + tuple(places[own[0]][1:])
                    del free[spare]
                    own = bound[gate]
                    here = total()
                    improved = True
                else:
                    bound[gate] = own
            for other in sorted(bound):
                if other == gate:
                    continue
                mine, theirs = bound[gate], bound[other]
                first = compatible(gate, SPARE.match(theirs[0]).group(2))
                second = compatible(other, SPARE.match(mine[0]).group(2))
                if first is None or second is None:
                    continue
                bound[gate], bound[other] = (theirs[0], first[0]), (mine[0], second[0])
                if total() < here - 1e-6:
                    here = total()
                    improved = True
                else:
                    bound[gate], bound[other] = mine, theirs
    wire_estimate = sum(net_cost(net) for net in gates_on_net)

    # EDITS
    lines = []
    used = []
    new_nets = set()
    net_name = {}

    def layout_net(net):
        if net in binding["inputs"]:
            return binding["inputs"][net]
        if net == register["q"]:
            return register["q_net"]
        if net not in net_name:
            net_name[net] = binding["net_prefix"] + re.sub(r"[^A-Za-z0-9_]", "", net).strip("_")
            new_nets.add(net_name[net])
        return net_name[net]

    outputs_of_gate = {}
    for gate, (master, pins) in gates.items():
        outputs_of_gate[gate] = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
    # Ports that the netlist drives by an assign of another net take that net's name.
    for port, source in assigns.items():
        net_name[source] = layout_net(port) if port in binding["inputs"] else net_name.get(source)

    for port in sorted(outputs):
        if port == register["d"]:
            continue
        layout_net(port)

    used_load = collections.Counter()
    spare_of_cluster_tie = {}
    for gate in sorted(bound):
        spare, pin_map = bound[gate]
        cluster, kind, x, y = places_cluster = (SPARE.match(spare).group(1), SPARE.match(spare).group(2),
                                                places[spare][1], places[spare][2])
        lines.append(f"eco_take {spare}")
        if gate == register_name:
            continue
        master, pins = gates[gate]
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                lines.append(f"eco_connect {spare} {pin} {layout_net(net)}")
        spare_pins = pin_map if pin_map else {pin: pin for pin in pins if pin not in OUTPUT_PINS}
        for spare_pin, source in sorted(spare_pins.items()):
            if source == "0":
                # The spare's inputs are tied low already.
                continue
            if source == "1":
                if not routable(f"spare_{cluster}_high_0"):
                    failures.append(f"spare_{cluster}_high_0 has wire on {', '.join(held(f'spare_{cluster}_high_0'))}")
                lines.append(f"eco_connect {spare} {spare_pin} spare_{cluster}_high_0")
            else:
                lines.append(f"eco_connect {spare} {spare_pin} {layout_net(pins[source])}")

    # The outputs take over their pins from the nets of 1.2.
    for port, targets in sorted(binding["outputs"].items()):
        for target in targets:
            cell, pin = target.rsplit("/", 1)
            lines.append(f"eco_connect {cell} {pin} {layout_net(port)}")

    # REGISTER
    # Clock from a leaf of its clock with room, reset from the reset of a named register, scan
    # enable from a scan enable net with room, and a place in the chain after a flop on its leaf.
    flop, _ = bound[register_name]
    flop_place = places[flop][1:]
    like = register["reset_like"]
    reset_root = None
    net = cells[like][1]["RESET_B"]
    while net in drivers:
        driver = drivers[net][0]
        if cells[driver][0].split("sg13g2_")[1].rsplit("_", 1)[0] not in ("buf", "inv"):
            reset_root = driver
            break
        net = cells[driver][1]["A"]

    def root_of(net):
        while net in drivers:
            driver = drivers[net][0]
            if cells[driver][0].split("sg13g2_")[1].rsplit("_", 1)[0] not in ("buf", "inv"):
                return driver
            net = cells[driver][1]["A"]
        return None

    def loads_of(net):
        return len(loads.get(net, []))

    def sink_centre(net):
        points = [where(cell) for cell, _ in loads.get(net, [])]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def nearest(candidates):
        scored = sorted((math.hypot(sink_centre(net)[0] - flop_place[0], sink_centre(net)[1] - flop_place[1]), net)
                        for net in candidates)
        return scored[0] if scored else (None, None)

    reset_nets = {cells[cell][1]["RESET_B"] for cell in cells if "RESET_B" in cells[cell][1]}
    reset_nets = [net for net in reset_nets
                  if loads_of(net) < FANOUT_LIMIT and root_of(net) == reset_root and routable(net)]
    scan_nets = {cells[cell][1]["SCE"] for cell in cells if "SCE" in cells[cell][1] and not SPARE.match(cell)}
    scan_nets = [net for net in scan_nets if loads_of(net) < FANOUT_LIMIT and routable(net)]
    reset_distance, reset_net = nearest(reset_nets)
    scan_distance, scan_net = nearest(scan_nets)

    # The flop before it in the chain shares its leaf, so that the new shift paths see no skew.
    previous = None
    for cell, (master, pins) in cells.items():
        if "sdf" not in master or SPARE.match(cell) or not leaf.fullmatch(pins.get("CLK", "")):
            continue
        if loads_of(pins["CLK"]) >= FANOUT_LIMIT or not routable(pins["CLK"]) or not routable(pins["Q"]):
            continue
        following = [(other, other_pin) for other, other_pin in loads.get(pins["Q"], []) if other_pin == "SCD"]
        if len(following) != 1:
            continue
        distance = math.hypot(where(cell)[0] - flop_place[0], where(cell)[1] - flop_place[1])
        if previous is None or distance < previous[0]:
            previous = (distance, cell, pins["Q"], following[0][0], pins["CLK"])
    if previous is None or not reset_net or not scan_net:
        failures.append("no chained flop on a clock leaf with room, or no reset or scan enable net with room")
        clock_net = clock_distance = None
    else:
        _, previous_flop, previous_q, next_flop, clock_net = previous
        clock_distance = math.hypot(sink_centre(clock_net)[0] - flop_place[0], sink_centre(clock_net)[1] - flop_place[1])
        lines.append(f"eco_connect {flop} CLK {clock_net}")
        lines.append(f"eco_connect {flop} RESET_B {reset_net}")
        lines.append(f"eco_connect {flop} SCE {scan_net}")
        lines.append(f"eco_connect {flop} SCD {previous_q}")
        lines.append(f"eco_connect {flop} D {layout_net(register['d'])}")
        lines.append(f"eco_connect {flop} Q {register['q_net']}")
        lines.append(f"eco_connect {next_flop} SCD {register['q_net']}")

    def leads_on(net, depth):
        if re.fullmatch(r"scan_out\[\d+\]", net) or any(pin == "SCD" for _, pin in loads.get(net, [])):
            return True
        if depth == 0:
            return False
        return any(leads_on(cells[cell][1].get("X") or cells[cell][1].get("Y"), depth - 1)
                   for cell, pin in loads.get(net, []) if re.match(r"sg13g2_(buf|inv)_", cells[cell][0]))

    def chain_of(flop):
        """Number of the scan output that a flop's chain ends at, through buffers and inverters."""
        net = cells[flop][1]["Q"]
        for _ in range(100000):
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                return int(port.group(1))
            following = [(cell, pin) for cell, pin in loads.get(net, []) if pin == "SCD"]
            if following:
                net = cells[following[0][0]][1]["Q"]
                continue
            # The scan path leads on through the repeaters that reach the next SCD or the port.
            repeaters = [cell for cell, pin in loads.get(net, [])
                         if re.match(r"sg13g2_(buf|inv)_", cells[cell][0])]
            onward = [cell for cell in repeaters if leads_on(cells[cell][1].get("X") or cells[cell][1].get("Y"), 8)]
            if not onward:
                return None
            net = cells[onward[0]][1].get("X") or cells[onward[0]][1].get("Y")
        return None

    # TIES
    # Pins of the layout that now read a constant take a tie of the nearest cluster with room.
    tie_loads = collections.Counter()
    for net, net_loads in loads.items():
        if re.fullmatch(r"spare_[a-z0-9]+_(low|high)_\d+", net) and routable(net):
            tie_loads[net] = len(net_loads)
    for line in lines:
        words = line.split()
        if words[0] == "eco_connect" and SPARE.match(words[1]):
            old = cells[words[1]][1].get(words[2])
            if old in tie_loads:
                tie_loads[old] -= 1
            if words[3] in tie_loads:
                tie_loads[words[3]] += 1
    tie_places = {}
    for net in tie_loads:
        driver = drivers.get(net)
        if driver:
            tie_places[net] = where(driver[0])
    for level, targets in (("low", binding["tie_low"]), ("high", binding.get("tie_high", []))):
        for target in targets:
            cell, pin = target.rsplit("/", 1)
            here = where(cell)
            choices = sorted((math.hypot(tie_places[net][0] - here[0], tie_places[net][1] - here[1]), net)
                             for net in tie_places if f"_{level}_" in net and tie_loads[net] < FANOUT_LIMIT)
            if not choices:
                failures.append(f"no {level} tie with room for {target}")
                continue
            tie = choices[0][1]
            tie_loads[tie] += 1
            lines.append(f"eco_connect {cell} {pin} {tie}")

    # REPORT
    role_of_output = binding["roles"]
    feeds = collections.defaultdict(set)

    def mark(net, role, seen):
        for gate in gates_on_net[net]:
            if gate == register_name or gate in seen:
                continue
            master, pins = gates[gate]
            if net in [other for pin, other in pins.items() if pin in OUTPUT_PINS]:
                seen.add(gate)
                feeds[gate].add(role)
                for pin, other in pins.items():
                    if pin not in OUTPUT_PINS:
                        mark(other, role, seen)

    for port in outputs:
        mark(port, port, set())
    for source, port in ((s, p) for p, s in assigns.items()):
        mark(source, port, set())
    with open(args.spares_used, "w") as table:
        table.write("spare\tkind\tfunction\tx\ty\n")
        for gate in sorted(bound, key=lambda gate: bound[gate][0]):
            spare, pin_map = bound[gate]
            master, x, y = places[spare]
            kind = KIND_OF_MASTER[master]
            if gate == register_name:
                role = register["role"]
            else:
                gate_kind = KIND_OF_MASTER[gates[gate][0]]
                role = role_of_output.get(",".join(sorted(feeds[gate])), ",".join(sorted(feeds[gate])))
                if gate_kind != kind:
                    role += f" ({gate_kind.replace('buf4', 'buffer')} from a {kind})"
            table.write(f"{spare}\t{kind}\t{role}\t{x:.3f}\t{y:.3f}\n")
            used.append((spare, kind, role))

    # LOADS
    # A substitute with joined inputs loads its net once for each pin, so the loads of every net
    # are counted again after the edits.
    after = collections.defaultdict(set)
    for net, net_loads in loads.items():
        after[net].update(net_loads)
    for line in lines:
        words = line.split()
        if words[0] != "eco_connect" or words[2] in OUTPUT_PINS:
            continue
        old = cells.get(words[1], (None, {}))[1].get(words[2])
        if old:
            after[old].discard((words[1], words[2]))
        after[words[3]].add((words[1], words[2]))
    for net, net_loads in sorted(after.items()):
        if len(net_loads) > FANOUT_LIMIT and (net in binding["inputs"].values() or net in new_nets
                                              or net == register["q_net"]):
            failures.append(f"net {net} drives {len(net_loads)} loads after the edits, over {FANOUT_LIMIT}")

    # Nets that the edits touch: every new net, and the old and new net of each pin moved.
    touched = set(new_nets) | {register["q_net"]}
    for line in lines:
        words = line.split()
        if words[0] == "eco_connect":
            touched.add(words[3])
            old = cells.get(words[1], (None, {}))[1].get(words[2])
            if old:
                touched.add(old)
    # LOADS
    # A substitute with joined inputs loads its net once for each pin, so the loads of every net
    # are counted again after the edits.
    after = collections.defaultdict(set)
    for net, net_loads in loads.items():
        after[net].update(net_loads)
    for line in lines:
        words = line.split()
        if words[0] != "eco_connect" or words[2] in OUTPUT_PINS:
            continue
        old = cells.get(words[1], (None, {}))[1].get(words[2])
        if old:
            after[old].discard((words[1], words[2]))
        after[words[3]].add((words[1], words[2]))
    for net, net_loads in sorted(after.items()):
        if len(net_loads) > FANOUT_LIMIT and (net in binding["inputs"].values() or net in new_nets
                                              or net == register["q_net"]):
            failures.append(f"net {net} drives {len(net_loads)} loads after the edits, over {FANOUT_LIMIT}")

    # Nets that the edits touch: every new net, and the old and new net of each pin moved.
    touched = set(new_nets) | {register["q_net"]}
    for line in lines:
        words = line.split()
        if words[0] == "eco_connect":
            touched.add(words[3])
            old = cells.get(words[1], (None, {}))[1].get(words[2])
            if old:
                touched.add(old)
    left = collections.defaultdict(collections.Counter)
    taken_spares = {spare for spare, _ in bound.values()}
    for name in places:
        match = SPARE.match(name)
        if match and match.group(2) in MASTER_OF_KIND and name not in taken_spares:
            left[match.group(1)][match.group(2)] += 1
    with open(args.report, "w") as report:
        report.write(f"change gates: {len(gates)} and the register; spares taken: {len(bound)}; "
                     f"weighted net length {wire_estimate:.0f} um after {rounds} rounds\n")
        for gate in sorted(bound, key=lambda gate: bound[gate][0]):
            spare = bound[gate][0]
            report.write(f"  {spare:28s} for {gate:10s} at {places[spare][1]:8.2f} {places[spare][2]:8.2f}, "
                         f"aimed at {location[gate][0]:8.2f} {location[gate][1]:8.2f}\n")
        report.write(f"nets touched: {len(touched)}\n")
        for net in sorted(touched):
            report.write(f"  touched {net}\n")
        for net in sorted(touched):
            if held(net):
                report.write(f"  {net} has wire on {', '.join(held(net))}: {allowance(net) or 'not allowed'}\n")
                if allowance(net) is None:
                    failures.append(f"touched net {net} has wire on {', '.join(held(net))}")
        report.write(f"register clock leaf {clock_net} ({clock_distance and round(clock_distance)} um), "
                     f"reset {reset_net}, scan enable {scan_net}\n")
        if previous:
            report.write(f"chain: after {previous_flop}, before {next_flop}\n")
            # Chain lengths after the edit, in the form of the placement log, for the scan checks.
            chain = chain_of(previous_flop)
            lengths = re.findall(r"Scan chain (\d+) on (\w+): (\d+) flops", open(args.scan_log).read())
            if chain is None or not lengths:
                failures.append("the register's chain or the placement log's chain lengths are missing")
            for number, clock, length in lengths:
                length = int(length) + (1 if int(number) == chain else 0)
                report.write(f"Scan chain {number} on {clock}: {length} flops\n")
        report.write("spares left by cluster:\n")
        kinds = sorted(MASTER_OF_KIND)
        report.write("  cluster  " + " ".join(f"{kind:>7s}" for kind in kinds) + "\n")
        for cluster in sorted(left):
            report.write(f"  {cluster:8s} " + " ".join(f"{left[cluster][kind]:7d}" for kind in kinds) + "\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")

    # New nets first, then the connections.
    lines = [f"eco_net {register['q_net']}"] + [f"eco_net {net}" for net in sorted(new_nets)] + lines
    with open(args.edits, "w") as edits:
        edits.write("# Generated by scripts/eco_spares.py from the change's netlist and its binding.\n")
        for line in lines:
            command, *words = line.split()
            edits.write(" ".join([command] + ["{" + word + "}" for word in words]) + "\n")

    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    print(f"spares taken: {len(bound)}; edits: {len(lines)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
