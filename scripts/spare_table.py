#!/usr/bin/env python3
"""Tables of the spares that a metal-only change took and of those left in each cluster, in RST."""
import collections
import re
import sys

KINDS = ["sdfrbpq", "a22oi", "inv", "nand2", "nor2", "o21ai", "nand3", "nand4", "nor4", "a21oi", "buf4"]


def main():
    used_path, def_path = sys.argv[1], sys.argv[2]
    lines = open(used_path).read().splitlines()
    if not lines or lines[0].split("\t") != ["spare", "kind", "function", "x", "y"]:
        sys.exit(f"{used_path}: not a list of spares taken")
    used = [line.split("\t") for line in lines[1:]]
    names = {row[0] for row in used}

    spares = re.findall(r"^\s*-\s+(spare_([a-z0-9]+)_([a-z0-9]+)_\d+)\s", open(def_path).read(), re.M)
    left = collections.defaultdict(collections.Counter)
    for name, cluster, kind in spares:
        if kind in KINDS and name not in names:
            left[cluster][kind] += 1
    if not spares:
        sys.exit(f"{def_path}: no spare cells")

    # SPARES TAKEN
    width = max(len(row[0]) for row in used) + 4
    rule = "=" * width + "  " + "=" * 56
    print(rule)
    print("Spare".ljust(width) + "  Function")
    print(rule)
    for row in sorted(used):
        print(f"``{row[0]}``".ljust(width) + "  " + row[2])
    print(rule)
    print()

    # SPARES LEFT
    rule = "========  " + "  ".join("=" * max(len(kind), 3) for kind in KINDS) + "  ====="
    print(rule)
    print("Cluster   " + "  ".join(kind.rjust(max(len(kind), 3)) for kind in KINDS) + "  Total")
    print(rule)
    for cluster in sorted(left):
        counts = [left[cluster][kind] for kind in KINDS]
        print(cluster.ljust(8) + "  " + "  ".join(str(count).rjust(max(len(kind), 3)) for count, kind in zip(counts, KINDS))
              + "  " + str(sum(counts)).rjust(5))
    totals = [sum(left[cluster][kind] for cluster in left) for kind in KINDS]
    print("Total".ljust(8) + "  " + "  ".join(str(count).rjust(max(len(kind), 3)) for count, kind in zip(totals, KINDS))
          + "  " + str(sum(totals)).rjust(5))
    print(rule)


if __name__ == "__main__":
    main()
