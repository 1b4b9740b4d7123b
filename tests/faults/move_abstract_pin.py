# deliberate test bug: moves aoa_valid's pin shape one site (0.48 um) along the south edge
import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()

pin = re.search(r"^\s*PIN aoa_valid\s*$.*?^\s*END aoa_valid\s*$", text, re.M | re.S)
shape = pin and re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin.group(0))
if not shape:
    sys.exit(f"{path}: no shape of pin aoa_valid")
x_low, y_low, x_high, y_high = (float(value) for value in shape.groups())
moved = f"RECT  {x_low + 0.48:.2f} {y_low:g} {x_high + 0.48:.2f} {y_high:g} ;"
start = pin.start() + shape.start()
text = text[:start] + moved + text[pin.start() + shape.end():]
print(f"{path}: pin aoa_valid moved from x {x_low:.2f} to {x_low + 0.48:.2f}")

with open(path, "w") as file:
    file.write(text)
