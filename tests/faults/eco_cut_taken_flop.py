# deliberate test bug: ties the scan input of the spare flop that the metal-only change took low
import re
import sys

netlist_path, spares_path = sys.argv[1], sys.argv[2]
with open(netlist_path) as file:
    text = file.read()

# TAKEN FLOP
# The list of spares taken names the one flop of the change.
flops = [line.split("\t")[0] for line in open(spares_path).read().splitlines()[1:] if line.split("\t")[1:2] == ["sdfrbpq"]]
if len(flops) != 1:
    sys.exit(f"{spares_path}: {len(flops)} spare flops taken, expected one")
flop = re.search(re.escape(flops[0]) + r" +\((.*?)\);", text, re.S)
if flop is None:
    sys.exit(f"{netlist_path}: the taken flop {flops[0]} is missing")
link = re.search(r"\.SCD\(([^()\s]+)\s*\)", flop.group(1))
if link is None or link.group(1).startswith("1'b"):
    sys.exit(f"{netlist_path}: the taken flop has no scan input net")
start = flop.start(1) + link.start(1)
text = text[:start] + "1'b0" + text[flop.start(1) + link.end(1):]
print(f"{netlist_path}: scan input of {flops[0]} on net {link.group(1)} tied low")

with open(netlist_path, "w") as file:
    file.write(text)
