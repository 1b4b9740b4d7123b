#!/usr/bin/env python3
"""Copy a netlist with one instance changed to another cell of the same pins."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("instance", help="instance name without the escape, such as u_drift/_5630_")
    parser.add_argument("old_cell")
    parser.add_argument("new_cell")
    args = parser.parse_args()

    text = args.netlist.read_text()
    name = args.instance if re.fullmatch(r"[A-Za-z_]\w*", args.instance) else "\\" + args.instance + " "
    pattern = re.compile(r"^(\s*)(\w+)(\s+)" + re.escape(name), re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"{args.instance}: {len(found)} instances in {args.netlist}, expected 1")
    match = found[0]
    if match.group(2) != args.old_cell:
        sys.exit(f"{args.instance} is a {match.group(2)}, expected {args.old_cell}")

    start, end = match.span(2)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:start] + args.new_cell + text[end:])
    print(f"{args.instance}: {args.old_cell} -> {args.new_cell} in {args.output}")


if __name__ == "__main__":
    main()
