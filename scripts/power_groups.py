#!/usr/bin/env python3
"""Power by unit and by group from sign-off's power table (power/instances.tsv)."""
import argparse
import collections
import re
import sys

GROUPS = ("sequential", "clock", "combinational", "macro")
UNITS_ORDER = ("u_bank", "u_history", "u_input", "u_unload", "u_finder", "u_drift", "u_search",
               "u_cir", "u_steer", "u_frame", "u_regs", "u_bridge", "u_record", "u_mem", "u_ahb",
               "u_reset", "spare", "top")


def group_of(instance, cell):
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return None
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if "slgcp" in cell or re.match(r"(clkbuf|clkload|clock_)", instance.split("/")[-1]):
        return "clock"
    if re.match(r"sg13g2_s?dfr|sg13g2_dll", cell):
        return "sequential"
    return "combinational"


def unit_of(instance):
    if instance.startswith("spare_"):
        return "spare"
    if "/" not in instance:
        return "top"
    unit = instance.split("/")[0]
    # The six CIR wrappers and the two steering wrappers are counted together.
    return re.sub(r"\d+$", "", unit) if re.match(r"u_(cir|steer)\d+$", unit) else unit


def read(path):
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    count = collections.defaultdict(lambda: collections.defaultdict(int))
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: cannot parse: {line.strip()}")
            group = group_of(fields[0], fields[1])
            if group is None:
                continue
            unit = unit_of(fields[0])
            table[unit][group] += float(fields[total_column]) * 1e3
            count[unit][group] += 1
    if not table:
        sys.exit(f"{path}: no instances")
    return table, count


def ordered(units):
    known = [unit for unit in UNITS_ORDER if unit in units]
    return known + sorted(set(units) - set(known))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="instances.tsv of one run, or of two runs to compare")
    parser.add_argument("--names", nargs="*", help="column titles of the runs")
    args = parser.parse_args()
    runs = [read(path) for path in args.tables]
    names = args.names or [f"run {index + 1}" for index in range(len(runs))]
    units = ordered(set().union(*(table.keys() for table, _ in runs)))

    width = 14
    print("Power by unit, mW (typical corner, sign-off's workload activity)")
    print("=" * width + "  " + "  ".join("=" * 13 for _ in GROUPS) + "  " + "  ".join("=" * 9 for _ in runs))
    line = f"{'Unit':<{width}}  " + "  ".join(f"{group:>13}" for group in GROUPS)
    print(line + "  " + "  ".join(f"{name[:9]:>9}" for name in names))
    print("=" * width + "  " + "  ".join("=" * 13 for _ in GROUPS) + "  " + "  ".join("=" * 9 for _ in runs))
    for unit in units + ["Total"]:
        last = runs[-1][0]
        if unit == "Total":
            values = [sum(last[name][group] for name in last) for group in GROUPS]
            totals = [sum(sum(table[name].values()) for name in table) for table, _ in runs]
        else:
            values = [last[unit][group] for group in GROUPS]
            totals = [sum(table[unit].values()) for table, _ in runs]
        print(f"{unit:<{width}}  " + "  ".join(f"{value:13.3f}" for value in values) + "  "
              + "  ".join(f"{total:9.3f}" for total in totals))
    print("=" * width + "  " + "  ".join("=" * 13 for _ in GROUPS) + "  " + "  ".join("=" * 9 for _ in runs))
    print(f"Group columns are the last run ({names[-1]}). Flops of the last run by unit:")
    last_count = runs[-1][1]
    print("  " + ", ".join(f"{unit} {last_count[unit]['sequential']}" for unit in units if last_count[unit]["sequential"]))


if __name__ == "__main__":
    main()
