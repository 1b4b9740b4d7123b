#!/usr/bin/env python3
"""Feed points of the chip's TopMetal2 straps at a chosen pitch, as analyze_power_grid -vsrc files."""
import argparse
import importlib.util
import os

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("power_sources", os.path.join(here, "..", "..", "scripts", "power_sources.py"))
power_sources = importlib.util.module_from_spec(spec)
spec.loader.exec_module(power_sources)

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out_dir")
parser.add_argument("--pitch", type=float, nargs="+", default=[150.0, 200.0, 300.0])
parser.add_argument("--size", type=float, default=2.0)
arguments = parser.parse_args()

straps = power_sources.read_straps(arguments.def_file)
volts = {"VDD": 1.2, "VSS": 0.0}
for pitch in arguments.pitch:
    # Same convention as the sign-off sources: VDD half a pitch in, VSS a whole pitch in.
    offsets = {"VDD": pitch / 2, "VSS": pitch}
    for net in ("VDD", "VSS"):
        points = []
        unfed = 0
        for x, low, high in sorted(straps[net]):
            fed = 0
            y = offsets[net]
            while y <= high:
                if y >= low:
                    points.append((x, y))
                    fed += 1
                y += pitch
            unfed += fed == 0
        path = os.path.join(arguments.out_dir, f"{net}_{int(pitch)}.vsrc")
        with open(path, "w") as handle:
            for x, y in points:
                handle.write(f"{x:.3f}, {y:.3f}, {arguments.size:.1f}, {volts[net]:.2f}\n")
        print(f"pitch {pitch:.0f} um {net}: {len(points)} feed points on {len(straps[net])} strap pieces, {unfed} pieces without one")
