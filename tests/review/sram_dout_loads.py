"""Loads of every SRAM data output in a routed netlist, followed through buffers.

Fails where an output reaches anything but the D pin of its own wrapper's read data register.

Usage: python3 tests/review/sram_dout_loads.py NETLIST.v
"""
import collections
import re
import sys

text = open(sys.argv[1]).read()
body = text[text.index(");", text.index("module")) + 2:]
users = collections.defaultdict(list)
outputs = {}
macro_nets = []
for statement in body.split(";"):
    match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement.strip(), re.S)
    if not match or match.group(1) in ("wire", "input", "output", "assign"):
        continue
    master, name, pins = match.groups()
    name = name.lstrip("\\")
    for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins, re.S):
        for net in (net.strip() for net in connection.strip("{}").split(",")):
            if not net:
                continue
            users[net].append((name, master, pin))
            if master.startswith("RM_IHPSG13") and pin == "A_DOUT":
                macro_nets.append((name.split("/")[0], net))
            if master.startswith("sg13g2_buf") and pin == "X":
                outputs[name] = net

if not macro_nets:
    print("FAIL no SRAM data output found")
    sys.exit(1)
loads = collections.Counter()
faults = []
for wrapper, net in macro_nets:
    pending = [net]
    while pending:
        current = pending.pop()
        for name, master, pin in users[current]:
            if master.startswith("RM_IHPSG13") or (master.startswith("sg13g2_buf") and pin == "X"):
                continue
            if master.startswith("sg13g2_buf") and pin == "A":
                loads["buffer"] += 1
                pending.append(outputs[name])
            elif name.startswith(f"{wrapper}/read_data") and pin == "D":
                loads["read data D"] += 1
            else:
                faults.append(f"{wrapper} output {net} reaches {name} ({master}) pin {pin}")
print(f"{len(macro_nets)} SRAM data outputs, loads {dict(loads)}")
for fault in faults:
    print("FAIL", fault)
print(f"SRAM DATA OUTPUT LOADS {'FAILED' if faults else 'PASSED'}: {len(faults)} other loads")
sys.exit(1 if faults else 0)
