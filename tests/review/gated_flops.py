#!/usr/bin/env python3
"""Count the flops of a routed netlist behind each clock gate, and their scan chains."""
import re
import sys
from collections import Counter, defaultdict

text = open(sys.argv[1]).read()
body = text[text.index("module lory_aoa"):]
cells = re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S)
driver = {}
instances = []
for match in cells:
    master, name, pins = match.groups()
    connections = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", pins))
    connections = {pin: net.strip() for pin, net in connections.items()}
    instances.append((master, name, connections))
    for pin in ("X", "Y", "Q", "GCLK", "Q_N"):
        if pin in connections:
            driver[connections[pin]] = (master, name, connections)

def gate_of(net):
    for _ in range(64):
        if net not in driver:
            return None
        master, name, connections = driver[net]
        if "lgcp" in master:
            return name
        if "buf" not in master and "inv" not in master:
            return None
        net = connections.get("A")
    return None

per_gate = Counter()
chain_nets = defaultdict(Counter)
for master, name, connections in instances:
    if not master.startswith("sg13g2_sdf"):
        continue
    gate = gate_of(connections.get("CLK"))
    per_gate[gate or "free clock"] += 1
for gate, count in sorted(per_gate.items(), key=lambda item: str(item[0])):
    print(f"{count:6d}  {gate}")
print(f"{sum(per_gate.values()):6d}  scan flops in all")

# Test enable of every gate, traced back through buffers to a port
for master, name, connections in instances:
    if "lgcp" not in master:
        continue
    net = connections.get("SCE")
    path = []
    while net in driver and ("buf" in driver[net][0] or "inv" in driver[net][0]):
        path.append(driver[net][0])
        net = driver[net][2].get("A")
    inverters = sum("inv" in cell for cell in path)
    print(f"{name}: SCE from {net} through {len(path)} cells, {inverters} inverting")

# Enable of every gate: the cells between it and the first flops
def cone(net, depth=0, seen=None):
    seen = set() if seen is None else seen
    if net not in driver or net in seen or depth > 12:
        return [f"{net} (port or constant)"]
    seen.add(net)
    master, name, connections = driver[net]
    if "df" in master:
        return [f"{name} ({master})"]
    leaves = []
    for pin, source in connections.items():
        if pin not in ("X", "Y", "Q", "GCLK", "Q_N"):
            leaves += cone(source, depth + 1, seen)
    return leaves

for master, name, connections in instances:
    if "lgcp" not in master:
        continue
    net = connections.get("GATE")
    cells = []
    probe = net
    while probe in driver and "df" not in driver[probe][0]:
        cells.append(driver[probe][0])
        inputs = [source for pin, source in driver[probe][2].items() if pin not in ("X", "Y")]
        if len(inputs) != 1:
            break
        probe = inputs[0]
    print(f"{name}: GATE through {cells or ['nothing']}, from {sorted(set(cone(net)))}")
