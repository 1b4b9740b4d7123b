# deliberate test bug: ties the scan input of one of the ECO's new flops low
import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()

# NEW FLOP
# The frame copy of DETECT.floor, bit 0, is one of the 24 flops that the ECO stitches in.
flop = re.search(r"\\u_frame/frame_floor\[0\]\$_DFFE_PN0P_ +\((.*?)\);", text, re.S)
if flop is None:
    sys.exit(f"{path}: the new flop u_frame/frame_floor[0] is missing")
link = re.search(r"\.SCD\(([^()\s]+)\s*\)", flop.group(1))
if link is None or link.group(1).startswith("1'b"):
    sys.exit(f"{path}: the new flop has no scan input net")
start = flop.start(1) + link.start(1)
text = text[:start] + "1'b0" + text[flop.start(1) + link.end(1):]
print(f"{path}: scan input of u_frame/frame_floor[0] on net {link.group(1)} tied low")

with open(path, "w") as file:
    file.write(text)
