# deliberate test bug: the port registers of clk arrive 0.2 ns after the register mean at the slow corner
import os
import shutil
import sys

source, target = sys.argv[1:3]
shutil.copytree(source, target, dirs_exist_ok=True)
path = os.path.join(target, "func_slow_1p08V_125C.rpt")
with open(path) as handle:
    lines = handle.readlines()
for index, line in enumerate(lines):
    words = line.split()
    if words[:3] == ["clock", "clk", "registers"]:
        mean = float(words[-2])
    if words[:3] == ["clock", "clk", "ports"]:
        lines[index] = f"clock clk ports {words[3]} {words[4]} {mean + 0.2:.4f}\n"
with open(path, "w") as handle:
    handle.writelines(lines)
