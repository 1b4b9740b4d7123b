#!/usr/bin/env python3
"""Largest current on each layer or via level of an analyze_power_grid -em_outfile, against the
technology LEF's DC current density (mA per um of width for wires, mA per cut for vias)."""
import csv
import sys
from collections import defaultdict

# Widths of the grid's shapes and cuts per via in the stacks (from pdn.tcl and the DEF's VIAS)
WIRE_LIMIT_MA = {"Metal1": 1.0 * 0.44, "Metal4": 2.0 * 2.2, "Metal5": 2.0 * 2.2, "TopMetal1": 15.0 * 2.2}
VIA_LIMIT_MA = {("Metal1", "Metal2"): 0.4 * 5, ("Metal2", "Metal3"): 0.4 * 5, ("Metal3", "Metal4"): 0.4 * 5,
                ("Metal4", "Metal5"): 0.4 * 5, ("Metal5", "TopMetal1"): 1.4 * 2}

for path in sys.argv[1:]:
    worst = defaultdict(lambda: (0.0, None))
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            layer0, x0, y0, layer1, x1, y1, current = row
            current = abs(float(current))
            key = layer0 if layer0 == layer1 else tuple(sorted((layer0, layer1), key=lambda n: n))
            if current > worst[key][0]:
                worst[key] = (current, (x0, y0, x1, y1))
    print(path)
    for key, (current, place) in sorted(worst.items(), key=lambda item: str(item[0])):
        limit = WIRE_LIMIT_MA.get(key) if isinstance(key, str) else VIA_LIMIT_MA.get(tuple(key))
        name = key if isinstance(key, str) else "%s-%s" % key
        share = "" if limit is None else "  %5.1f%% of %.2f mA" % (100 * current * 1e3 / limit, limit)
        print(f"  {name:20s} {current * 1e3:8.4f} mA at {place}{share}")
