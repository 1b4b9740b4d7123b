#!/usr/bin/env python3
"""Distances, clock leaves, resets and scan neighbours around the spares of the finder and the
register file, from the routed DEF and its netlist."""
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
import finder_cone

FANOUT_LIMIT = 8

# Leaves of the free clock only: a gated leaf is named after its gate's output net

def read_placement(path):
    place = {}
    scale = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    place[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    return place


def main():
    netlist, def_path = sys.argv[1], sys.argv[2]
    place = read_placement(def_path)
    cells, driver, loads = finder_cone.read_netlist(netlist)
    where = lambda name: place[name.lstrip("\\").strip()][1:]
    if not place or not cells:
        sys.exit("no placement or no cells read")

    # SPARES BY CLUSTER AND KIND
    spares = defaultdict(list)
    for name, (kind, x, y) in place.items():
        match = re.match(r"spare_(\w+?)_(sdfrbpq|a22oi|inv|nand2|nor2|o21ai|nand3|nand4|nor4|a21oi|buf4)_\d+$", name)
        if match:
            spares[match.group(1)].append((match.group(2), name, x, y))
    centres = {}
    for cluster, members in sorted(spares.items()):
        xs = [m[2] for m in members]
        ys = [m[3] for m in members]
        centres[cluster] = (sum(xs) / len(xs), sum(ys) / len(ys))
        counts = defaultdict(int)
        for kind, *_ in members:
            counts[kind] += 1
        print("CLUSTER %s centre %.0f %.0f box %.0f-%.0f %.0f-%.0f %s" % (
            cluster, *centres[cluster], min(xs), max(xs), min(ys), max(ys),
            " ".join("%s=%d" % item for item in sorted(counts.items()))))

    # CELLS THE CHANGE JOINS
    points = sys.argv[3:]
    for name in points:
        x, y = where(name)
        nearest = sorted(centres, key=lambda c: abs(centres[c][0] - x) + abs(centres[c][1] - y))[:3]
        print("CELL %s at %.1f %.1f: %s" % (name, x, y, ", ".join(
            "%s %.0f um" % (c, abs(centres[c][0] - x) + abs(centres[c][1] - y)) for c in nearest)))

    # CLOCK LEAVES, RESET AND SCAN ENABLE NETS NEAR THE CLUSTERS
    def sinks(net):
        return loads.get(net, [])

    for cluster in ("regs0", "regs1", "finder0", "finder1"):
        cx, cy = centres[cluster]
        for label, pattern, pin in (("clock", r"^clknet_leaf_\d+_clock_root_net$", "CLK"), ("reset", None, "RESET_B"),
                                    ("scan_en", None, "SCE")):
            candidates = []
            for net, users in loads.items():
                if pattern and not re.match(pattern, net):
                    continue
                pins = [(n, p) for n, p in users if p == pin and not n.startswith("spare_")]
                if not pins or (pattern is None and len(pins) != len(users)):
                    continue
                if pattern is None and not re.match(r"^(net\d+|rst\w*|\\u_\w+/rst\w*)$", net):
                    continue
                xs = [where(n) for n, _ in pins if n.lstrip("\\").strip() in place]
                if not xs:
                    continue
                distance = min(abs(x - cx) + abs(y - cy) for x, y in xs)
                candidates.append((distance, net, len(users)))
            candidates.sort()
            room = [c for c in candidates if c[2] < FANOUT_LIMIT]
            near = candidates[:40]
            print("%s %s: %d nets within the 40 nearest, %d of them with room; nearest with room: %s" % (
                cluster, label, len(near), len([c for c in near if c[2] < FANOUT_LIMIT]),
                ", ".join("%s (%d sinks, %.0f um)" % (n, f, d) for d, n, f in room[:4])))

    # NEAREST CLOCKED FLOPS FOR THE CHAIN
    flops = [(name, kind, pins) for name, (kind, pins) in cells.items()
             if "sdfrbpq" in kind and not name.startswith("spare_")]
    for cluster in ("regs0", "regs1"):
        cx, cy = centres[cluster]
        ranked = sorted(flops, key=lambda f: abs(where(f[0])[0] - cx) + abs(where(f[0])[1] - cy))[:3]
        for name, kind, pins in ranked:
            x, y = where(name)
            print("%s nearest flop %s at %.0f um, CLK %s, SCD %s" % (
                cluster, name, abs(x - cx) + abs(y - cy), pins.get("CLK"), pins.get("SCD")))


if __name__ == "__main__":
    main()
