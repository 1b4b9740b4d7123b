# deliberate test bug: ties the scan input of one flop in the middle of a chain low
import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()

# SCAN FLOPS
# The hundredth scan flop whose scan input comes from a net is cut from its predecessor.
links = [m for m in re.finditer(r"(\.SCD\()([^()\s]+)(\s*\))", text) if not m.group(2).startswith("1'b")]
if len(links) < 200:
    sys.exit(f"{path}: only {len(links)} scan links found")
link = links[100]
text = text[:link.start(2)] + "1'b0" + text[link.end(2):]
print(f"{path}: scan input on net {link.group(2)} tied low")

with open(path, "w") as file:
    file.write(text)
