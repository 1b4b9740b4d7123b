#!/usr/bin/env python3
"""Compares a 150 MHz grade's design description with its base, mainline's or the cost-down chip's.

The two must be equal in every key but the period and target of clk, which the grade sets to its
own figure. Exits 1 with the keys that differ otherwise, and on a file that can't be read.
"""
import json
import sys


def flatten(value, path=""):
    if isinstance(value, dict):
        for key in sorted(value):
            yield from flatten(value[key], f"{path}.{key}" if path else key)
    elif isinstance(value, list):
        for index, item in enumerate(value):
            yield from flatten(item, f"{path}[{index}]")
    else:
        yield path, value


def main():
    if len(sys.argv) != 4:
        print("usage: check_grade_design.py MAINLINE.json GRADE.json CLK_PERIOD_NS")
        return 1
    try:
        base = json.load(open(sys.argv[1]))
        grade = json.load(open(sys.argv[2]))
        period = float(sys.argv[3])
    except (OSError, ValueError) as error:
        print(f"FAIL grade design: {error}")
        return 1
    clk = [i for i, clock in enumerate(grade.get("clocks", [])) if clock.get("port") == "clk"]
    if len(clk) != 1:
        print("FAIL grade design: the grade's description names clk once, found %d" % len(clk))
        return 1
    allowed = {f"clocks[{clk[0]}].period_ns", f"clocks[{clk[0]}].target_ns"}
    left, right = dict(flatten(base)), dict(flatten(grade))
    bad = []
    for key in sorted(set(left) | set(right)):
        if key in allowed:
            if right.get(key) != period:
                bad.append(f"{key}: {right.get(key)} in the grade, expected {period}")
        elif left.get(key, "<missing>") != right.get(key, "<missing>"):
            bad.append(f"{key}: {left.get(key, '<missing>')} against {right.get(key, '<missing>')}")
    for line in bad:
        print(f"FAIL grade design: {line}")
    if bad:
        return 1
    print(f"grade design: {sys.argv[2]} equal to {sys.argv[1]} but for clk at {period} ns ({len(left)} keys)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
