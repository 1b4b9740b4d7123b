#!/usr/bin/env python3
"""Functional ECO edits: copies the changed fan-in cones of a resynthesized netlist
into a routed layout's netlist and writes them as a Tcl edit list."""

import argparse
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MIN_MINORITY = 64
MAX_FANOUT = 8
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
INVERTER = re.compile(r"^sg13g2_inv_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")


class EcoError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False

    @property
    def combinational(self):
        return not self.sequential and bool(self.outputs) and all(self.outputs.values())


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        for line in open(path):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|statetable|ff_bank)\s*\(", text) or "clock_gating_integrated_cell" in text:
                cell.sequential = True
            match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)", text)
            if match and pin is not None:
                direction = match.group(1)
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.setdefault(pin, None)
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
            if match and pin is not None and direction == "output":
                cell.outputs[pin] = match.group(1)
    return cells


def compile_function(text):
    """Liberty function to a Python expression over a dict of pin words."""
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", expression)
    return compile(expression.strip(), text, "eval")


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.ports = {}             # port bit -> direction
        self.insts = {}             # name -> master
        self.pins = {}              # name -> {pin: net}
        self.driver = {}            # net -> (inst, pin) or ("<port>", name)
        self.loads = defaultdict(list)  # net -> [(inst, pin)]


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    words = TOKEN.findall(text)
    netlist = Netlist()
    ranges = {}
    index = 0
    count = len(words)

    def statement():
        nonlocal index
        start = index
        while words[index] != ";":
            index += 1
        index += 1
        return words[start:index - 1]

    def bits(parts):
        """Net names of one connection, most significant first."""
        if not parts:
            return []
        if parts[0] == "{":
            result = []
            group = []
            depth = 0
            for word in parts[1:-1]:
                if word == "," and depth == 0:
                    result.extend(bits(group))
                    group = []
                else:
                    group.append(word)
            result.extend(bits(group))
            return result
        if re.match(r"\d+'[bB]", parts[0]):
            digits = parts[0].split("'")[1][1:].replace("_", "")
            return ["1'b" + digit for digit in digits]
        name = clean(parts[0])
        if len(parts) == 4 and parts[1] == "[":
            return ["%s[%s]" % (name, parts[2])]
        if len(parts) == 6 and parts[1] == "[" and parts[3] == ":":
            high, low = int(parts[2]), int(parts[4])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if len(parts) == 1 and name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if len(parts) != 1:
            raise EcoError("unparsed connection: %s" % " ".join(parts))
        return [name]

    while index < count:
        word = words[index]
        if word in ("module",):
            statement()
            continue
        if word == "endmodule":
            index += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            parts = statement()
            kind = parts[0]
            rest = parts[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [clean(item) for item in rest if item != ","]:
                if width:
                    ranges[name] = width
                if kind in ("input", "output", "inout"):
                    names = bits([name]) if width else [name]
                    for bit in names:
                        netlist.ports[bit] = kind
                        if kind == "input":
                            netlist.driver[bit] = ("<port>", bit)
                        else:
                            netlist.loads[bit].append(("<port>", bit))
            continue
        if word == "assign":
            parts = statement()
            equal = parts.index("=")
            left = bits(parts[1:equal])
            right = bits(parts[equal + 1:])
            if len(left) != len(right):
                raise EcoError("assign of unequal widths")
            for target, source in zip(left, right):
                netlist.insts["<assign>" + target] = "<assign>"
                netlist.pins["<assign>" + target] = {"A": source, "X": target}
                netlist.driver[target] = ("<assign>" + target, "X")
                netlist.loads[source].append(("<assign>" + target, "A"))
            continue
        # instance: MASTER NAME ( .PIN(...), ... ) ;
        master = clean(word)
        name = clean(words[index + 1])
        parts = statement()[2:]
        netlist.insts[name] = master
        connections = {}
        position = 1
        while position < len(parts) - 1:
            if parts[position] == ",":
                position += 1
                continue
            if parts[position] != ".":
                raise EcoError("unparsed instance %s" % name)
            pin = parts[position + 1]
            depth = 0
            end = position + 2
            while True:
                if parts[end] == "(":
                    depth += 1
                elif parts[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            inner = parts[position + 3:end]
            nets = bits(inner)
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    connections["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
            position = end + 1
        netlist.pins[name] = connections
        cell = cells.get(master)
        for pin, net in connections.items():
            base = pin.split("[")[0]
            output = False
            if cell is not None:
                output = pin in cell.outputs or base in cell.outputs
            if output:
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


# SIMULATION
class Simulator:
    """Evaluates every combinational net of a netlist on random words given for its
    boundary: ports, register and macro outputs."""

    def __init__(self, netlist, cells, boundary_value):
        self.netlist = netlist
        self.cells = cells
        self.boundary_value = boundary_value
        self.values = {}
        self.programs = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "<port>":
                self.values[current] = self.boundary_value(("port", current))
                stack.pop()
                continue
            master = self.netlist.insts[inst]
            if master == "<assign>":
                source = self.netlist.pins[inst]["A"]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            cell = self.cells.get(master)
            if cell is None or not cell.combinational:
                self.values[current] = self.boundary_value(("inst", inst, pin))
                stack.pop()
                continue
            pins = self.netlist.pins[inst]
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            value = {name: self.values[pins[name]] for name in cell.inputs if name in pins}
            key = (master, pin)
            if key not in self.programs:
                self.programs[key] = compile_function(cell.outputs[pin])
            self.values[current] = eval(self.programs[key]) & MASK
            stack.pop()
        return self.values[net]


MASK = (1 << PATTERNS) - 1


# LAYOUT POSITIONS
def read_positions(path):
    positions = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return positions


# ECO
class Eco:
    def __init__(self, args):
        libraries = args.liberty
        self.cells = read_liberty(libraries)
        self.old = read_netlist(args.layout_netlist, self.cells)
        self.new = read_netlist(args.new_netlist, self.cells)
        self.positions = read_positions(args.layout_def)
        self.prefix = args.prefix
        self.edits = []
        self.report = []
        self.created = {}
        self.counter = 0
        self.extra_loads = defaultdict(int)
        self.removed_loads = defaultdict(int)
        self.pin_net = {}
        self.leaf_branch = {}
        self.added_copies = defaultdict(list)
        self.added_position = {}
        self.roots = {}
        rng = random.Random(args.seed)
        self.random_words = {}

        def boundary_value(key):
            if key not in self.random_words:
                self.random_words[key] = rng.getrandbits(PATTERNS)
            return self.random_words[key]

        self.boundary_value = boundary_value

    # classification
    def is_register(self, netlist, inst):
        master = netlist.insts.get(inst)
        cell = self.cells.get(master)
        return cell is not None and cell.sequential and not master.startswith("sg13g2_slgcp") \
            and not master.startswith("sg13g2_lgcp") and master.startswith("sg13g2_")

    def is_macro(self, netlist, inst):
        return netlist.insts.get(inst, "").startswith("RM_")

    def boundary_key(self, netlist, net):
        """Name of the boundary object that drives a net, shared by both netlists."""
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "<port>":
            return ("port", net)
        master = netlist.insts[inst]
        cell = self.cells.get(master)
        if cell is None or not cell.combinational:
            return ("inst", inst, pin)
        return None

    def endpoints(self, netlist):
        """Register data inputs, clock gate enables, macro inputs and output ports."""
        result = {}
        for inst, master in netlist.insts.items():
            if master == "<assign>":
                continue
            cell = self.cells.get(master)
            pins = netlist.pins[inst]
            if cell is not None and cell.sequential:
                for pin in cell.inputs:
                    if pin in ("SCD", "SCE", "CLK"):
                        continue
                    if pin in pins:
                        result[(inst, pin)] = pins[pin]
            elif master.startswith("RM_"):
                for pin, net in pins.items():
                    if (inst, pin) != netlist.driver.get(net):
                        result[(inst, pin)] = net
        for port, kind in netlist.ports.items():
            if kind == "output" and not port.startswith("scan_out"):
                result[("<port>", port)] = port
        return result

    def run(self, args):
        old_sim = Simulator(self.old, self.cells, self.boundary_value)
        new_sim = Simulator(self.new, self.cells, self.boundary_value)
        old_ends = self.endpoints(self.old)
        new_ends = self.endpoints(self.new)

        new_registers = sorted(inst for inst in self.new.insts
                               if self.is_register(self.new, inst) and inst not in self.old.insts)
        gone = sorted(inst for inst in self.old.insts
                      if self.is_register(self.old, inst) and inst not in self.new.insts)
        if gone:
            raise EcoError("registers of the layout missing from the new netlist: %s" % gone[:10])
        for inst in new_registers:
            if self.new.insts[inst] not in SCAN_TWIN:
                raise EcoError("new register %s is a %s, which has no scan twin" % (inst, self.new.insts[inst]))

        changed = []
        for key, net in sorted(new_ends.items()):
            inst, pin = key
            if inst in new_registers:
                continue
            if key not in old_ends:
                raise EcoError("endpoint %s/%s of the new netlist is not in the layout" % key)
            if old_sim.value(old_ends[key]) != new_sim.value(net):
                changed.append(key)
        self.report.append("new registers: %d" % len(new_registers))
        self.report.append("changed endpoints: %d" % len(changed))
        for key in changed:
            self.report.append("  changed %s %s" % key)

        # signatures of the layout's nets, for reuse
        self.signatures = defaultdict(list)
        for net in list(self.old.driver):
            if net.startswith("1'b"):
                continue
            value = old_sim.value(net)
            ones = bin(value).count("1")
            if min(ones, PATTERNS - ones) >= MIN_MINORITY:
                self.signatures[value].append(net)
        self.new_sim = new_sim
        self.old_sim = old_sim
        self.mapped = {}

        # new registers first, so that cones can read them
        for inst in new_registers:
            master = SCAN_TWIN[self.new.insts[inst]]
            self.create_inst(inst, master, keep_name=True)
            q = self.new.pins[inst].get("Q")
            if q is not None:
                self.mapped[q] = self.create_net_for(inst, "Q")

        # cones of changed endpoints and of the new registers' inputs
        work = [(key, new_ends[key]) for key in changed]
        for inst in new_registers:
            for pin, net in self.new.pins[inst].items():
                if pin in ("Q", "QN"):
                    continue
                work.append(((inst, pin), net))
        for (inst, pin), net in work:
            source = self.map_net(net)
            if inst == "<port>":
                raise EcoError("output port %s changed, which the ECO does not handle" % pin)
            if inst in self.created:
                self.connect(inst, pin, source)
            else:
                old_net = self.old.pins[inst].get(pin)
                if old_net is not None:
                    self.removed_loads[old_net] += 1
                self.edits.append(("disconnect", inst, pin))
                self.connect(inst, pin, source)

        self.place_new()
        self.stitch(new_registers)
        self.sweep()

    # mapping of nets of the new netlist onto the layout
    def create_net_for(self, inst, pin):
        name = "%s_net%d" % (self.prefix, self.counter)
        self.counter += 1
        self.edits.append(("net", name))
        self.edits.append(("connect", inst, pin, name))
        self.created.setdefault(inst, {})[pin] = name
        return ("new", name)

    def create_inst(self, name, master, keep_name=False):
        if not keep_name:
            name = "%s_cell%d" % (self.prefix, self.counter)
            self.counter += 1
        if name in self.old.insts:
            raise EcoError("instance %s exists in the layout" % name)
        self.edits.append(("inst", name, master))
        self.created[name] = {}
        return name

    def map_net(self, net):
        if net in self.mapped:
            return self.mapped[net]
        if net.startswith("1'b"):
            return self.constant(net)
        key = self.boundary_key(self.new, net)
        if key is not None:
            result = self.map_boundary(key)
        else:
            value = self.new_sim.value(net)
            ones = bin(value).count("1")
            candidates = self.signatures.get(value) if min(ones, PATTERNS - ones) >= MIN_MINORITY else None
            if candidates:
                result = ("old", candidates)
            else:
                result = self.copy_driver(net)
        self.mapped[net] = result
        return result

    def map_boundary(self, key):
        if key[0] == "port":
            port = key[1]
            if port not in self.old.ports:
                raise EcoError("port %s is not in the layout" % port)
            return ("old", self.copies_of(self.buffered(port)))
        inst, pin = key[1], key[2]
        if inst in self.created:
            return ("new", self.created[inst][pin])
        if inst not in self.old.insts:
            raise EcoError("boundary %s of the new netlist is not in the layout" % inst)
        pins = self.old.pins[inst]
        if pin not in pins:
            if pin == "QN" and "Q" in pins:
                raise EcoError("%s reads QN, which the layout's scan flop lacks" % inst)
            raise EcoError("pin %s/%s is not connected in the layout" % (inst, pin))
        return ("old", self.copies_of(pins[pin]))

    def buffered(self, port):
        """An input port's net after its port buffer."""
        loads = self.old.loads.get(port, [])
        if len(loads) == 1:
            inst, pin = loads[0]
            if inst != "<port>" and BUFFER.match(self.old.insts[inst]):
                return self.old.pins[inst]["X"]
        return port

    def copies_of(self, net):
        """The net and every net that buffers or pairs of inverters copy it to."""
        result = [net]
        parity = {net: 0}
        index = 0
        order = [net]
        while index < len(order):
            current = order[index]
            index += 1
            for inst, pin in self.old.loads.get(current, []):
                if inst == "<port>":
                    continue
                master = self.old.insts.get(inst, "")
                if BUFFER.match(master):
                    step = 0
                elif INVERTER.match(master):
                    step = 1
                else:
                    continue
                output = self.old.pins[inst].get("X") or self.old.pins[inst].get("Y")
                if output is None or output in parity:
                    continue
                parity[output] = parity[current] ^ step
                order.append(output)
                if parity[output] == 0:
                    result.append(output)
        return result

    def constant(self, net):
        master = "sg13g2_tiehi" if net == "1'b1" else "sg13g2_tielo"
        pin = "L_HI" if net == "1'b1" else "L_LO"
        inst = self.create_inst(None, master)
        return self.create_net_for(inst, pin)

    def copy_driver(self, net):
        inst, pin = self.new.driver[net]
        master = self.new.insts[inst]
        if master == "<assign>":
            return self.map_net(self.new.pins[inst]["A"])
        cell = self.cells[master]
        copy = self.create_inst(None, master)
        self.copied_from = getattr(self, "copied_from", {})
        self.copied_from[copy] = inst
        output = self.create_net_for(copy, pin)
        self.mapped[net] = output
        for input_pin in cell.inputs:
            source_net = self.new.pins[inst].get(input_pin)
            if source_net is None:
                continue
            self.connect(copy, input_pin, self.map_net(source_net))
        return output

    def connect(self, inst, pin, source):
        """Joins a pin to a mapped net. Among an old signal's buffered copies the
        pin takes the nearest one with room under the fanout limit."""
        kind, value = source
        if kind == "new":
            self.edits.append(("connect", inst, pin, value))
            return
        self.edits.append(("attach", inst, pin, tuple(value)))

    # placement targets and net choice
    def position_of_net(self, net):
        points = []
        driver = self.old.driver.get(net)
        if driver and driver[0] in self.positions:
            points.append(self.positions[driver[0]])
        for inst, pin in self.old.loads.get(net, [])[:16]:
            if inst in self.positions:
                points.append(self.positions[inst])
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def place_new(self):
        links = defaultdict(list)
        new_nets = defaultdict(list)
        for edit in self.edits:
            if edit[0] == "connect":
                new_nets[edit[3]].append(edit[1])
            elif edit[0] == "attach":
                copies = edit[3]
                if len(copies) <= 4:
                    point = self.position_of_net(copies[0])
                    if point:
                        links[edit[1]].append(("point", point))
            elif edit[0] == "disconnect":
                if edit[1] in self.positions:
                    pass
        for net, insts in new_nets.items():
            for inst in insts:
                for other in insts:
                    if other != inst:
                        links[inst].append(("inst", other))
        # endpoints of the layout that read a new net pull their driver
        for edit in self.edits:
            if edit[0] == "connect" and edit[1] not in self.created and edit[1] in self.positions:
                for inst in new_nets.get(edit[3], []):
                    if inst in self.created:
                        links[inst].append(("point", self.positions[edit[1]]))
        place = {}
        for inst in self.created:
            points = [value for kind, value in links[inst] if kind == "point"]
            if points:
                place[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if not place:
            raise EcoError("no new cell connects to a placed cell")
        centre = (sum(p[0] for p in place.values()) / len(place), sum(p[1] for p in place.values()) / len(place))
        for inst in self.created:
            place.setdefault(inst, centre)
        for _ in range(20):
            update = {}
            for inst in self.created:
                points = [value for kind, value in links[inst] if kind == "point"]
                points += [place[value] for kind, value in links[inst] if kind == "inst" and value in place]
                if points:
                    update[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            place.update(update)
        # A centre can fall on a macro, a channel or the notch, so each cell goes
        # to the placed cell it connects to that lies nearest its centre.
        for inst in self.created:
            points = [value for kind, value in links[inst] if kind == "point"]
            if points:
                centre = place[inst]
                place[inst] = min(points, key=lambda p: abs(p[0] - centre[0]) + abs(p[1] - centre[1]))
        self.place = place

    def choose(self, copies, point, clock=False):
        best = None
        for net in copies + self.added_copies[copies[0]]:
            loads = [load for load in self.old.loads.get(net, []) if load[0] != "<port>"]
            count = len(loads) + self.extra_loads[net] - self.removed_loads[net]
            if count >= MAX_FANOUT:
                continue
            if clock and not any(self.is_register(self.old, inst) for inst, pin in loads):
                continue
            where = self.added_position.get(net) or self.position_of_net(net)
            if where is None:
                continue
            distance = abs(where[0] - point[0]) + abs(where[1] - point[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            return None
        self.extra_loads[best[1]] += 1
        return best[1]

    def clock_leaves(self):
        """New flops get leaf buffers of their own, at most eight flops each, on the
        nearest branch net of their clock tree that has room. Leaves near the
        changed units are full, and the nearest with room are hundreds of um away."""
        groups = defaultdict(list)
        for edit in self.edits:
            if edit[0] == "attach" and edit[2] == "CLK":
                groups[edit[3]].append(edit[1])
        leaf_of = {}
        for copies, flops in groups.items():
            branches = []
            for net in copies:
                loads = [load for load in self.old.loads.get(net, []) if load[0] != "<port>"]
                buffers = [inst for inst, pin in loads if BUFFER.match(self.old.insts[inst])]
                leaves = [inst for inst in buffers if any(
                    self.is_register(self.old, load) for load, _ in self.old.loads.get(self.old.pins[inst]["X"], []))]
                if leaves and not any(self.is_register(self.old, inst) for inst, pin in loads):
                    branches.append((net, self.old.insts[leaves[0]]))
            flops = sorted(flops, key=lambda inst: (self.place[inst][1] // 40000, self.place[inst][0]))
            for start in range(0, len(flops), MAX_FANOUT):
                members = flops[start:start + MAX_FANOUT]
                point = (sum(self.place[inst][0] for inst in members) / len(members),
                         sum(self.place[inst][1] for inst in members) / len(members))
                best = None
                for net, master in branches:
                    loads = [load for load in self.old.loads.get(net, []) if load[0] != "<port>"]
                    if len(loads) + self.extra_loads[net] >= MAX_FANOUT:
                        continue
                    where = self.position_of_net(net)
                    distance = abs(where[0] - point[0]) + abs(where[1] - point[1])
                    if best is None or distance < best[0]:
                        best = (distance, net, master)
                if best is None:
                    raise EcoError("no branch of %s's clock tree has room for a leaf" % members[0])
                _, branch, master = best
                self.extra_loads[branch] += 1
                leaf = self.create_inst(None, master)
                self.place[leaf] = point
                net = "%s_clock%d" % (self.prefix, self.counter)
                self.counter += 1
                self.edits.append(("net", net))
                self.edits.append(("connect", leaf, "A", branch))
                self.edits.append(("connect", leaf, "X", net))
                self.created[leaf]["X"] = net
                for inst in members:
                    leaf_of[inst] = net
                self.leaf_branch[net] = branch
                self.report.append("  clock leaf %s (%s) on %s, %d flops, %.0f um from its branch driver" % (
                    leaf, master, branch, len(members), best[0] / 1000.0))
        return leaf_of

    def resolve(self):
        """Turns each attach into a connect to one chosen net."""
        leaf_of = self.clock_leaves()
        resolved = []
        for edit in self.edits:
            if edit[0] != "attach":
                resolved.append(edit)
                continue
            _, inst, pin, copies = edit
            if pin == "CLK" and inst in leaf_of:
                resolved.append(("connect", inst, pin, leaf_of[inst]))
                continue
            point = self.place.get(inst) or self.positions.get(inst)
            clock = pin == "CLK"
            net = self.choose(list(copies), point, clock=clock)
            if net is None and not clock:
                net = self.split(list(copies), point, resolved)
            if net is None:
                raise EcoError("no copy of %s has room for %s/%s" % (copies[0], inst, pin))
            resolved.append(("connect", inst, pin, net))
        self.edits = resolved

    def split(self, copies, point, resolved):
        """Makes room on a full net: its load nearest to the point moves behind a
        new buffer, whose output takes the new pin."""
        best = None
        for net in copies:
            for inst, pin in self.old.loads.get(net, []):
                if inst == "<port>" or inst not in self.positions:
                    continue
                master = self.old.insts[inst]
                if BUFFER.match(master) or INVERTER.match(master):
                    continue
                if self.removed_loads[net] or (inst, pin) in self.pin_net:
                    continue
                where = self.positions[inst]
                distance = abs(where[0] - point[0]) + abs(where[1] - point[1])
                if best is None or distance < best[0]:
                    best = (distance, net, inst, pin)
        if best is None:
            return None
        _, net, inst, pin = best
        buffer = self.create_inst(None, "sg13g2_buf_2")
        where = self.positions[inst]
        self.place[buffer] = ((where[0] + point[0]) / 2, (where[1] + point[1]) / 2)
        output = "%s_net%d" % (self.prefix, self.counter)
        self.counter += 1
        resolved.append(("net", output))
        resolved.append(("connect", buffer, "A", net))
        resolved.append(("connect", buffer, "X", output))
        self.created[buffer]["X"] = output
        self.added_copies[copies[0]].append(output)
        self.added_position[output] = self.place[buffer]
        resolved.append(("disconnect", inst, pin))
        resolved.append(("connect", inst, pin, output))
        self.pin_net[(inst, pin)] = output
        self.extra_loads[output] += 1
        self.report.append("  buffer %s takes %s/%s off %s" % (buffer, inst, pin, net))
        return output

    # scan
    def stitch(self, new_registers):
        """Each new flop joins the chain after the nearest flop of its clock."""
        self.resolve()
        clock_root = {}

        def root_of(net):
            start = net
            if start in self.roots:
                return self.roots[start]
            self.roots[start] = walk(net)
            return self.roots[start]

        def walk(net):
            seen = 0
            while seen < 64:
                driver = self.old.driver.get(net)
                if driver is None or driver[0] == "<port>":
                    return net
                master = self.old.insts[driver[0]]
                if BUFFER.match(master) or master.startswith("sg13g2_inv"):
                    net = self.old.pins[driver[0]]["A"]
                elif master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
                    net = self.old.pins[driver[0]]["CLK"]
                else:
                    return net
                seen += 1
            return net

        clock_of_new = {}
        for edit in self.edits:
            if edit[0] == "connect" and edit[2] == "CLK" and edit[1] in new_registers:
                clock_of_new[edit[1]] = root_of(self.leaf_branch.get(edit[3], edit[3]))
        successor = {}
        scan_flops = []
        for inst, master in self.old.insts.items():
            if master.startswith("sg13g2_sdf"):
                scan_flops.append(inst)
        scan_source = {}
        for inst in scan_flops:
            net = self.old.pins[inst].get("SCD")
            scan_source[inst] = net
            source = net
            for _ in range(8):
                driver = self.old.driver.get(source)
                if driver is None or driver[0] == "<port>":
                    break
                if self.old.insts[driver[0]].startswith("sg13g2_sdf"):
                    successor[driver[0]] = inst
                    break
                source = self.old.pins[driver[0]].get("A")
        taken = {}
        for inst in new_registers:
            point = self.place[inst]
            root = clock_of_new.get(inst)
            best = None
            for flop in scan_flops:
                if flop not in successor or flop not in self.positions:
                    continue
                if root_of(self.old.pins[flop]["CLK"]) != root:
                    continue
                where = self.positions[flop]
                distance = abs(where[0] - point[0]) + abs(where[1] - point[1])
                if best is None or distance < best[0]:
                    best = (distance, flop)
            if best is None:
                raise EcoError("no scan flop on the clock of %s" % inst)
            anchor = best[1]
            # follow flops already inserted after this anchor
            while anchor in taken:
                anchor = taken[anchor]
            after = successor[anchor]
            scan_net = scan_source[after]
            self.edits.append(("disconnect", after, "SCD"))
            self.edits.append(("connect", inst, "SCD", scan_net))
            q_net = self.created[inst]["Q"]
            self.edits.append(("connect", after, "SCD", q_net))
            scan_source[after] = q_net
            successor[anchor] = inst
            successor[inst] = after
            scan_source[inst] = scan_net
            taken[anchor] = inst
            enable = self.old.pins[best[1]]["SCE"]
            copies = self.copies_of(root_of(enable))
            net = self.choose(copies, point)
            if net is None:
                extra = []
                net = self.split(copies, point, extra)
                self.edits.extend(extra)
            if net is None:
                raise EcoError("no scan enable copy has room for %s" % inst)
            self.edits.append(("connect", inst, "SCE", net))
            self.report.append("  scan %s after %s, before %s" % (inst, anchor, after))

        # chain lengths after the stitch, in the form of the placement log
        for inst in scan_flops:
            net = self.old.pins[inst].get("SCD")
            for _ in range(8):
                driver = self.old.driver.get(net)
                if driver is None:
                    break
                if driver[0] == "<port>":
                    match = re.match(r"scan_in\[(\d+)\]$", net)
                    if match:
                        chain = int(match.group(1))
                        length = 1
                        flop = inst
                        while flop in successor and length <= 100000:
                            flop = successor[flop]
                            length += 1
                        clock = "hclk" if root_of(self.old.pins[inst]["CLK"]) == self.buffered("hclk") or \
                            root_of(self.old.pins[inst]["CLK"]) == "hclk" else "clk"
                        self.report.append("Scan chain %d on %s: %d flops" % (chain, clock, length))
                    break
                master = self.old.insts[driver[0]]
                if not (BUFFER.match(master) or INVERTER.match(master)):
                    break
                net = self.old.pins[driver[0]].get("A")

    # dead logic
    def sweep(self):
        """Removes the layout's gates that the edits left without a load, walking
        back from the nets that lost one."""
        loads = defaultdict(set)
        for net, items in self.old.loads.items():
            loads[net] = set(items)
        lost = []
        for edit in self.edits:
            if edit[0] == "disconnect":
                inst, pin = edit[1], edit[2]
                net = self.current_net(inst, pin)
                if net is not None:
                    loads[net].discard((inst, pin))
                    lost.append(net)
            elif edit[0] == "connect":
                loads[edit[3]].add((edit[1], edit[2]))
                self.pin_net[(edit[1], edit[2])] = edit[3]
        removed = set()
        while lost:
            net = lost.pop()
            if loads[net]:
                continue
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "<port>" or driver[0] in removed:
                continue
            inst = driver[0]
            master = self.old.insts[inst]
            cell = self.cells.get(master)
            if cell is None or not (cell.combinational or TIE.match(master)):
                continue
            outputs = [value for pin, value in self.old.pins[inst].items() if pin in cell.outputs]
            if any(loads[output] for output in outputs):
                continue
            removed.add(inst)
            for pin, value in self.old.pins[inst].items():
                if pin not in cell.outputs:
                    loads[value].discard((inst, pin))
                    lost.append(value)
        for inst in sorted(removed):
            self.edits.append(("remove", inst))
        self.removed = removed
        self.report.append("removed cells: %d" % len(removed))

    def current_net(self, inst, pin):
        if (inst, pin) in self.pin_net:
            return self.pin_net.pop((inst, pin))
        return self.old.pins.get(inst, {}).get(pin)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("# generated by scripts/eco_cones.py\n")
            # cells and nets first, since the connections name them
            order = {"inst": 0, "net": 1, "disconnect": 2, "connect": 2, "remove": 3}
            for edit in sorted(self.edits, key=lambda edit: order[edit[0]]):
                kind = edit[0]
                if kind == "net":
                    handle.write("eco_net {%s}\n" % edit[1])
                elif kind == "inst":
                    x, y = self.place[edit[1]]
                    handle.write("eco_inst {%s} %s %d %d\n" % (edit[1], edit[2], x, y))
                elif kind == "connect":
                    handle.write("eco_connect {%s} %s {%s}\n" % (edit[1], edit[2], edit[3]))
                elif kind == "disconnect":
                    handle.write("eco_disconnect {%s} %s\n" % (edit[1], edit[2]))
                elif kind == "remove":
                    handle.write("eco_remove {%s}\n" % edit[1])
                else:
                    raise EcoError("unknown edit %s" % (edit,))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    try:
        eco = Eco(args)
        eco.run(args)
        eco.write(args.edits)
    except EcoError as error:
        print("ECO FAILED: %s" % error, file=sys.stderr)
        if "eco" in locals():
            print("\n".join(eco.report), file=sys.stderr)
        return 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(eco.report) + "\n")
    print("\n".join(line for line in eco.report if not line.startswith("  ")))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
