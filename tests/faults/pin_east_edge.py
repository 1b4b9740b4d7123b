# deliberate test bug: the scan_in[0] pin of a placed DEF moves to the east edge at the same height
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
east = int(die.group(3))
start = text.index("\nPINS ")
pin = re.compile(r"- scan_in\[0\] [^;]*?LAYER \S+ \(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*(-?\d+)\s+-?\d+\s*\)"
                 r"\s*\+ (?:FIXED|PLACED) (\(\s*-?\d+\s+(-?\d+)\s*\)) N ;")
match = pin.search(text, start)
if not match:
    sys.exit(f"{source}: no placed scan_in[0] pin")
moved = f"( {east - int(match.group(1))} {match.group(3)} )"
with open(target, "w") as handle:
    handle.write(text[:match.start(2)] + moved + text[match.end(2):])
