# deliberate test bug: a clk register other than the late read registers arrives 0.4 ns after the earliest at the slow corner
import os
import shutil
import sys

source, target = sys.argv[1:3]
shutil.copytree(source, target, dirs_exist_ok=True)
path = os.path.join(target, "func_slow_1p08V_125C.rpt")
with open(path) as handle:
    lines = handle.readlines()
found = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:3] == ["clock", "clk", "others"]:
        lines[index] = f"clock clk others {words[3]} {words[4]} {words[5]} {float(words[4]) + 0.4:.4f}\n"
        found = True
if not found:
    sys.exit(f"no clk line of the other registers in {path}")
with open(path, "w") as handle:
    handle.writelines(lines)
