# deliberate test bug: one placed cell of the final DEF moves into the notch
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
x0, y0, x1, y1 = (int(value) for value in die.groups())
inside = f"( {(x0 + 3 * x1) // 4} {(y0 + 3 * y1) // 4} )"
start = text.index("\nCOMPONENTS ")
moved = re.compile(r"(\+ PLACED )\(\s*-?\d+\s+-?\d+\s*\)")
match = moved.search(text, start)
with open(target, "w") as handle:
    handle.write(text[:match.start()] + match.group(1) + inside + text[match.end():])
