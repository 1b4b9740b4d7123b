# deliberate test bug: drops the first signal pin from the block's abstract
import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()

pin = re.search(r"^\s*PIN (\S+)\s*$.*?^\s*END \1\s*$\n", text, re.M | re.S)
while pin and re.search(r"USE (POWER|GROUND)", pin.group(0)):
    pin = re.compile(r"^\s*PIN (\S+)\s*$.*?^\s*END \1\s*$\n", re.M | re.S).search(text, pin.end())
if not pin:
    sys.exit(f"{path}: no signal pin")
text = text[:pin.start()] + text[pin.end():]
print(f"{path}: pin {pin.group(1)} dropped")

with open(path, "w") as file:
    file.write(text)
