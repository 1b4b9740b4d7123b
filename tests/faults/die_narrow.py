# deliberate test bug: the final DEF's die is a tenth narrower, so its cells crowd the L
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
die = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
x0, y0, x1, y1 = (int(value) for value in die.search(text).groups())
narrower = f"DIEAREA ( {x0} {y0} ) ( {x0 + (x1 - x0) * 9 // 10} {y1} )"
with open(target, "w") as handle:
    handle.write(die.sub(narrower, text, count=1))
