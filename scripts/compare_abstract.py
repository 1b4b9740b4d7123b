#!/usr/bin/env python3
"""Compare a built abstract with a released one, antenna figures aside."""
import argparse
import difflib
import re
import sys

ANTENNA = re.compile(r"^\s*ANTENNA\w*\s[^;]*;\s*$")


def statements(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL abstract: {error}")
    kept = [line.rstrip() for line in lines if not ANTENNA.match(line)]
    antenna = len(lines) - len(kept)
    if not any(line.startswith("MACRO ") for line in kept):
        sys.exit(f"FAIL abstract: {path} holds no MACRO")
    return kept, antenna


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("built")
    args = parser.parse_args()
    released, released_antenna = statements(args.released)
    built, built_antenna = statements(args.built)
    pins = sum(1 for line in built if re.match(r"^\s*PIN \S+\s*$", line))
    if released != built:
        diff = list(difflib.unified_diff(released, built, args.released, args.built, lineterm="", n=1))
        print("\n".join(diff[:40]))
        sys.exit(f"FAIL abstract: {args.built} differs from {args.released} beyond the antenna figures "
                 f"({sum(1 for line in diff if line[:1] in '+-') - 2} lines)")
    print(f"PASS abstract: {args.built} equals {args.released} in {len(built)} lines and {pins} pins "
          f"(outline, pins, layers, shapes, obstructions and order); antenna statements set aside: "
          f"{released_antenna} released, {built_antenna} built")


if __name__ == "__main__":
    main()
