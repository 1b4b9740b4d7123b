#!/usr/bin/env python3

import argparse
import re
import sys

from spares_used import SPARE_CLUSTERS, SPARE_FLOPS_PER_CLUSTER, read_spares_used

CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["hclk"]
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_STORAGE = re.compile(r"^sg13g2_(df|dl[lh]|sdl)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)")
LOG_LINE = re.compile(r"Scan chain (\d+) on (\w+): (\d+) flops")
SPARE = re.compile(r"^spare_[a-z0-9]+_")


class ChainError(Exception):
    pass


# NETLIST READING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(parts):
    name = "".join(parts)
    return name[1:] if name.startswith("\\") else name


def split_commas(words):
    parts = [[]]
    for word in words:
        if word == ",":
            parts.append([])
        else:
            parts[-1].append(word)
    return parts


def read_directions(paths):
    """Output pins of every cell model, by module."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", body))
            outputs[match.group(1)] = names
    return outputs


def read_netlist(path):
    """Instances of the single flat module as (cell, name, {pin: net})."""
    with open(path) as handle:
        words = tokens(handle.read())
    instances = []
    ports = {}
    position = 0
    depth_keywords = {"module", "endmodule"}
    while position < len(words):
        word = words[position]
        if word in ("input", "output", "inout"):
            end = words.index(";", position)
            declaration = words[position + 1:end]
            width = None
            if declaration and declaration[0] == "[":
                close = declaration.index("]")
                high, low = int(declaration[1]), int(declaration[3])
                width = (high, low)
                declaration = declaration[close + 1:]
            for name in declaration:
                if name != ",":
                    ports[net_name([name])] = (word, width)
            position = end + 1
        elif word in ("wire", "assign") or word in depth_keywords:
            if word == "assign":
                raise ChainError(f"{path}: assign statements are not read")
            position = words.index(";", position) + 1 if word != "endmodule" else position + 1
        elif re.match(r"^[A-Za-z_]\w*$", word) and position + 2 < len(words) and words[position + 2] == "(":
            cell = word
            name = net_name([words[position + 1]])
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise ChainError(f"{path}: instance {name} has positional connections")
                pin = words[position + 1]
                close = words.index(")", position + 3)
                connection = words[position + 3:close]
                if connection and connection[0] == "{":
                    close = words.index("}", position + 3)
                    parts = split_commas(words[position + 4:close])
                    for bit, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{bit}]"] = net_name(part)
                    close = words.index(")", close)
                elif connection:
                    pins[pin] = net_name(connection)
                position = close + 1
            if words[position + 1] != ";":
                raise ChainError(f"{path}: instance {name} is not closed")
            instances.append((cell, name, pins))
            position += 2
        else:
            position += 1
    return ports, instances


# CONNECTIVITY
class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.instances = read_netlist(path)
        self.cells = {}
        self.drivers = {}
        missing = set()
        for cell, name, pins in self.instances:
            if cell not in outputs:
                missing.add(cell)
                continue
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell]:
                    if net in self.drivers:
                        raise ChainError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        if missing:
            raise ChainError(f"no cell model for {', '.join(sorted(missing))}")
        self.inputs = self.input_nets()

    def input_nets(self):
        nets = set()
        for name, (direction, width) in self.ports.items():
            if direction != "input":
                continue
            if width is None:
                nets.add(name)
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    nets.add(f"{name}[{bit}]")
        return nets

    def clock_of(self, instance):
        """Clock port behind a flop, through buffers, inverters and clock gates."""
        net = self.cells[instance][1].get("CLK")
        inputs = self.inputs
        for _ in range(256):
            if net is None:
                return None
            if net in inputs:
                return net
            if net not in self.drivers:
                return None
            driver = self.drivers[net][0]
            cell, pins = self.cells[driver]
            if CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A")
            else:
                return None
        return None

    def trace(self, chain):
        """Flops from scan_out back to scan_in, returned in shift order."""
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        inputs = self.inputs
        flops = []
        inversions = 0
        while net != start:
            if net in inputs:
                raise ChainError(f"chain {chain} reaches port {net}, not {start}")
            if net not in self.drivers:
                place = f"after {flops[-1]}" if flops else "at scan_out"
                raise ChainError(f"chain {chain} is broken {place}: net {net} has no driver")
            driver, pin = self.drivers[net]
            cell, pins = self.cells[driver]
            if SCAN_FLOP.match(cell) and pin == "Q":
                flops.append(driver)
                net = pins.get("SCD")
            elif BUFFER.match(cell):
                net = pins.get("A")
            elif INVERTER.match(cell):
                inversions += 1
                net = pins.get("A")
            else:
                raise ChainError(f"chain {chain}: net {net} is driven by {cell} {driver}, "
                                 "not by a buffer or a scan flop")
            if net is None:
                raise ChainError(f"chain {chain}: {driver} has an open input")
            if len(flops) > len(self.cells):
                raise ChainError(f"chain {chain} is a loop")
        flops.reverse()
        return flops, inversions % 2 == 1


# CHECKS
def read_log(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = LOG_LINE.search(line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(lengths) != list(range(CHAINS)):
        raise ChainError(f"{path}: found chain lines for {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def check(netlist, log_lengths, used=None):
    failures = []
    # Free spare flops stand unconnected for later changes, on no chain and no clock. Spares taken
    # into use keep their names and are ordinary flops.
    listed = {spare.spare for spare in used or []}
    spares = sorted(name for name, (cell, _) in netlist.cells.items()
                    if SCAN_FLOP.match(cell) and SPARE.match(name) and name not in listed)
    scan_flops = sorted(name for name, (cell, _) in netlist.cells.items()
                        if SCAN_FLOP.match(cell) and (not SPARE.match(name) or name in listed))
    plain = sorted(f"{name} ({cell})" for name, (cell, _) in netlist.cells.items() if PLAIN_STORAGE.match(cell))
    if plain:
        failures.append(f"{len(plain)} storage cells without scan, first {plain[0]}")

    chains = []
    owner = {}
    for chain in range(CHAINS):
        try:
            flops, inverted = netlist.trace(chain)
        except ChainError as error:
            failures.append(str(error))
            chains.append(None)
            continue
        chains.append((flops, inverted))
        clocks = {}
        for flop in flops:
            if flop in owner:
                failures.append(f"{flop} is in chains {owner[flop]} and {chain}")
            owner[flop] = chain
            clock = netlist.clock_of(flop)
            clocks[clock] = clocks.get(clock, 0) + 1
        if set(clocks) != {CHAIN_CLOCKS[chain]}:
            failures.append(f"chain {chain} flops by clock {clocks}, expected only {CHAIN_CLOCKS[chain]}")
        print(f"chain {chain}: {len(flops)} flops on {'/'.join(str(c) for c in clocks)}"
              f"{', inverting' if inverted else ''}")
        if log_lengths is not None:
            clock, length = log_lengths[chain]
            if length != len(flops) or clock != CHAIN_CLOCKS[chain]:
                failures.append(f"chain {chain}: {len(flops)} flops traced, placement log gives {length} on {clock}")

    chained_spares = [flop for flop in spares if flop in owner]
    if chained_spares:
        failures.append(f"{len(chained_spares)} spare flops in a chain, first {chained_spares[0]}")
    clocked_spares = [flop for flop in spares if netlist.clock_of(flop) is not None]
    if clocked_spares:
        failures.append(f"{len(clocked_spares)} spare flops on a clock, first {clocked_spares[0]}")
    label = "free spare flops" if used else "spare flops"
    print(f"{label}: {len(spares)}, in no chain and on no clock" if not chained_spares and not clocked_spares
          else f"{label}: {len(spares)}")

    # Spares taken into use stand as listed, and a flop among them is chained and clocked.
    if used is not None:
        taken_flops = [spare for spare in used if spare.kind == "sdfrbpq"]
        for spare in used:
            if spare.spare not in netlist.cells:
                failures.append(f"{spare.spare} is listed as taken into use but missing")
            elif netlist.cells[spare.spare][0] != spare.master:
                failures.append(f"{spare.spare} is {netlist.cells[spare.spare][0]}, not {spare.master} as listed")
            elif spare.kind == "sdfrbpq":
                if spare.spare not in owner:
                    failures.append(f"{spare.spare}, taken into use, is in no chain")
                if netlist.clock_of(spare.spare) is None:
                    failures.append(f"{spare.spare}, taken into use, is on no clock")
        expected = SPARE_CLUSTERS * SPARE_FLOPS_PER_CLUSTER - len(taken_flops)
        if len(spares) != expected:
            failures.append(f"{len(spares)} free spare flops, expected {expected} "
                            f"({SPARE_CLUSTERS * SPARE_FLOPS_PER_CLUSTER} less {len(taken_flops)} taken into use)")
        print(f"spares taken into use: {len(used)}, {len(taken_flops)} of them flops")

    outside = [flop for flop in scan_flops if flop not in owner]
    if outside:
        failures.append(f"{len(outside)} scan flops in no chain, first {outside[0]}")
    total = sum(len(entry[0]) for entry in chains if entry)
    print(f"scan flops: {len(scan_flops)}, in chains: {total}")
    if total != len(scan_flops):
        failures.append(f"chains hold {total} flops, the netlist has {len(scan_flops)} scan flops")
    return chains, failures


def write_lengths(path, netlist_path, chains):
    lengths = ", ".join(str(len(entry[0]) if entry else 0) for entry in chains)
    inverted = ", ".join(str(int(entry[1]) if entry else 0) for entry in chains)
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {netlist_path}\n")
        handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{inverted}}};\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog cell and macro models")
    parser.add_argument("--log", help="placement log with the stitched chain lengths")
    parser.add_argument("--out", help="SystemVerilog include with the chain lengths")
    parser.add_argument("--spares-used", help="list of the spares taken into use by a metal-only change")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_directions(arguments.models))
        log_lengths = read_log(arguments.log) if arguments.log else None
        used = read_spares_used(arguments.spares_used) if arguments.spares_used else None
        chains, failures = check(netlist, log_lengths, used)
    except (ChainError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    if arguments.out:
        write_lengths(arguments.out, arguments.netlist, chains)
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL scan chains" if failures else "PASS scan chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
