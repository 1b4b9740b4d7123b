# deliberate test bug: one placed cell of the final DEF moves into the notch
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--notch", choices=("north-east", "north-west"), default="north-east")
args = parser.parse_args()
with open(args.source) as handle:
    text = handle.read()
die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
x0, y0, x1, y1 = (int(value) for value in die.groups())
x = (3 * x0 + x1) // 4 if args.notch == "north-west" else (x0 + 3 * x1) // 4
inside = f"( {x} {(y0 + 3 * y1) // 4} )"
start = text.index("\nCOMPONENTS ")
moved = re.compile(r"(\+ PLACED )\(\s*-?\d+\s+-?\d+\s*\)")
match = moved.search(text, start)
with open(args.target, "w") as handle:
    handle.write(text[:match.start()] + match.group(1) + inside + text[match.end():])
