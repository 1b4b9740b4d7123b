#!/usr/bin/env python3
"""Tabulates the worst path of each group that scripts/grade_timing.tcl reported."""

import argparse
import os
import re
import sys

GROUPS = [
    ("unit_input", "Input stage"),
    ("unit_history", "Sign history"),
    ("unit_bank", "Tap bank"),
    ("accumulate", "Tap accumulate"),
    ("unit_unload", "Unload"),
    ("unit_frame", "Frame control"),
    ("unit_memory", "Memory access"),
    ("unit_finder", "First-path finder"),
    ("unit_drift", "Drift corrector"),
    ("unit_cordic", "CORDIC"),
    ("unit_search", "Steering search"),
    ("unit_record", "Record"),
    ("unit_registers", "Register file"),
    ("unit_bridge", "Bridge, clk half"),
    ("unit_ahb", "AHB slave"),
    ("unit_reset", "Reset synchronizer"),
    ("unit_wrappers", "SRAM wrappers"),
    ("sram_read", "SRAM read"),
    ("sram_write", "SRAM write"),
    ("gates", "Clock gate enables"),
    ("in_beats", "Inputs rx_*, seg_*"),
    ("in_signs", "Inputs sts_*"),
    ("in_ready", "Input aoa_ready"),
    ("in_ahb", "Inputs ahb_*, hresetn"),
    ("in_scan", "Inputs scan_in"),
    ("in_reset", "Input rst_n"),
    ("out_record", "Outputs aoa_*"),
    ("out_ahb", "Outputs ahb_*"),
    ("out_scan", "Outputs scan_out"),
    ("recovery", "Reset recovery"),
    ("design", "Whole design"),
]

PIN = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")


class ReportError(Exception):
    pass


def read_path(path):
    """The worst of the paths in one report: slack, ends and the stages of its data path."""
    with open(path) as handle:
        text = handle.read()
    if "No paths found" in text or not text.strip():
        return None
    paths = [read_one(path, "Startpoint:" + part) for part in text.split("Startpoint:")[1:]]
    if not paths:
        raise ReportError(f"{path}: no path read")
    return min(paths, key=lambda found: found["slack"])


def read_one(path, text):
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    group = re.search(r"^Path Group: (\S+)", text, re.M)
    if not (start and end and slack and group and "data arrival time" in text):
        raise ReportError(f"{path}: a path without its ends, group, arrival or slack")
    data = text[:text.index("data arrival time")]
    budget = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+(?:[v^]\s+)?(input|output) external delay", text)

    stages = []
    wire = 0.0
    for line in data.splitlines():
        match = PIN.match(line)
        if not match:
            continue
        fanout, cap, slew, delay, _, _, pin, cell = match.groups()
        if fanout is None:
            wire += float(delay)
            continue
        stages.append({"pin": pin, "cell": cell, "fanout": int(fanout), "cap": float(cap),
                       "slew": float(slew), "delay": float(delay)})
    if not stages:
        raise ReportError(f"{path}: no stages read")

    # The first stage is the launching register, macro or port.
    logic = stages[1:]
    dominant = max(logic or stages, key=lambda stage: stage["delay"])
    widest = max(stages, key=lambda stage: stage["slew"])
    return {
        "start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)), "group": group.group(1),
        "depth": len(logic), "buffers": sum(1 for stage in logic if BUFFER.match(stage["cell"])),
        "dominant": dominant, "widest": widest, "wire": wire, "budget": budget.group(1) if budget else "",
    }


def stage_text(stage):
    instance = stage["pin"].rsplit("/", 1)[0]
    return (f"{instance} ({stage['cell'].replace('sg13g2_', '')}) {stage['delay']:.2f} ns, "
            f"{1000 * stage['cap']:.0f} fF, slew {stage['slew']:.2f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="reports of the grade to tabulate")
    parser.add_argument("--compare", help="reports of another grade, whose slack is given beside")
    parser.add_argument("--side", choices=("max", "min"), default="max")
    args = parser.parse_args()

    print("\t".join(["group", "slack", "compared", "start", "end", "depth", "buffers", "wire_ns",
                     "dominant", "widest_slew", "budget"]))
    failures = 0
    for name, label in GROUPS:
        try:
            path = read_path(os.path.join(args.folder, f"{name}_{args.side}.rpt"))
            other = None
            if args.compare:
                other = read_path(os.path.join(args.compare, f"{name}_{args.side}.rpt"))
        except (OSError, ReportError) as error:
            print(f"unread {name}: {error}", file=sys.stderr)
            failures += 1
            continue
        if path is None:
            print("\t".join([label, "none"] + [""] * 9))
            continue
        compared = f"{other['slack']:+.3f}" if other else ""
        print("\t".join([label, f"{path['slack']:+.3f}", compared, path["start"], path["end"], str(path["depth"]),
                         str(path["buffers"]), f"{path['wire']:.2f}", stage_text(path["dominant"]),
                         f"{path['widest']['slew']:.2f} at {path['widest']['pin']}", path["budget"]]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
