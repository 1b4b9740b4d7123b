import os
import re
import sys

# OUTLINE, MACROS AND PINS OF THE DERIVATIVE PLAN (um)
DIE = (1902.72, 1360.80)
CORNER = (951.36, 680.40)
KEEPOUT = (961.44, 669.06)
CHANNEL = 40.0
HALO = 20.0

macros = {
    "u_cir0": ((1476.00, 1228.50, 1892.64, 1347.28), "south"),
    "u_cir1": ((1039.20, 1228.50, 1455.84, 1347.28), "south"),
    "u_cir2": ((1773.60, 771.12, 1892.38, 1187.76), "west"),
    "u_cir3": ((1773.60, 173.88, 1892.38, 590.52), "west"),
    "u_cir4": ((10.08, 249.48, 128.86, 666.12), "east"),
    "u_cir5": ((330.24, 548.10, 746.88, 666.88), "south"),
    "u_steer0": ((1296.00, 11.34, 1892.48, 130.12), "north"),
    "u_steer1": ((10.08, 11.34, 606.56, 130.12), "north"),
}
mainline = {
    "u_cir0": ((10.08, 1228.50, 426.72, 1347.28), "south"),
    "u_cir1": ((446.88, 1228.50, 863.52, 1347.28), "south"),
    "u_cir2": ((10.08, 771.12, 128.86, 1187.76), "east"),
    "u_cir3": ((10.08, 173.88, 128.86, 590.52), "east"),
    "u_cir4": ((1773.60, 173.88, 1892.38, 590.52), "west"),
    "u_cir5": ((1306.56, 548.10, 1723.20, 666.88), "south"),
    "u_steer0": ((10.08, 11.34, 606.56, 130.12), "north"),
    "u_steer1": ((1296.00, 11.34, 1892.48, 130.12), "north"),
}

# Pin edge segments: layer, first and last pin along the edge, pin count, usable span
pin_rows = {
    "notch south edge": ("Metal2", "x", 941.36, 771.36, 39, (766.88, 951.36)),
    "notch east edge": ("Metal3", "y", 690.40, 860.40, 39, (680.40, 1349.46)),
    "south edge": ("Metal2", "x", 636.48, 1266.24, 164, (606.56, 1296.00)),
    "west edge": ("Metal3", "y", 175.14, 224.28, 24, (170.12, 229.48)),
}


def read_pitches(flow_home):
    tech = os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    tracks = os.path.join(flow_home, "platforms/ihp-sg13g2/make_tracks.tcl")
    lef, made = {}, {}
    layer = None
    with open(tech) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["PITCH"] and layer:
                lef[layer] = float(words[1])
    with open(tracks) as handle:
        for line in handle:
            pattern = r"make_tracks (\S+) -x_offset \S+ -x_pitch (\S+) -y_offset \S+ -y_pitch (\S+)"
            match = re.match(pattern, line)
            if match:
                made[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for name in ("Metal2", "Metal3"):
        if name not in lef or name not in made:
            sys.exit(f"GEOMETRY FAILED: no pitch of {name} in {tech} or {tracks}")
    return lef, made


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-6


def pin_edge(box, side):
    x0, y0, x1, y1 = box
    if side == "south":
        return ((x0 + x1) / 2, y0 - CHANNEL), (x1 - x0) / 2
    if side == "north":
        return ((x0 + x1) / 2, y1 + CHANNEL), (x1 - x0) / 2
    if side == "west":
        return (x0 - CHANNEL, (y0 + y1) / 2), (y1 - y0) / 2
    return (x1 + CHANNEL, (y0 + y1) / 2), (y1 - y0) / 2


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


flow_home = os.environ.get("FLOW_HOME", "")
lef_pitch, track_pitch = read_pitches(flow_home)

# CASE 1: PINS PER EDGE SEGMENT
print("CASE 1 pins per edge segment")
for name, (layer, axis, first, last, count, usable) in pin_rows.items():
    span = abs(last - first)
    pitch = span / (count - 1)
    lef = lef_pitch[layer]
    made = track_pitch[layer][0] if axis == "x" else track_pitch[layer][1]
    minimum = 0.20 + 0.21
    ends = [value for value in (first, last) if not on_grid(value, lef) and not on_grid(value, made)]
    print(f"  {name:17s} {layer}: {count:3d} pins over {span:7.2f} um of {usable[1] - usable[0]:7.2f} um usable")
    print(f"    pitch {pitch:.3f} um = {pitch / lef:.2f} LEF tracks ({lef}) = {pitch / made:.2f} made tracks "
          f"({made}), {span / ((count - 1) * minimum):.1f} times the minimum pin pitch, ends on neither grid: {ends}")

# CASE 3 AND 4: DISTANCES FROM THE BANK AND TO THE READERS
bank = ((KEEPOUT[0] + 1733.60) / 2, (CORNER[1] + 1188.50) / 2)
bank_mainline = ((168.86 + CORNER[0] - 10.08) / 2, (CORNER[1] + 1188.50) / 2)
print(f"CASE 3 bank centre inside the CIR SRAMs: derivative ({bank[0]:.1f}, {bank[1]:.1f}), "
      f"mainline ({bank_mainline[0]:.1f}, {bank_mainline[1]:.1f})")
for name in macros:
    point, half = pin_edge(*macros[name])
    point_main, _ = pin_edge(*mainline[name])
    near = manhattan(bank, point)
    print(f"  {name:8s} pin registers at ({point[0]:7.1f}, {point[1]:7.1f}): {near:7.1f} um from the bank, "
          f"{near + half:7.1f} um to the far end of the pin edge; mainline {manhattan(bank_mainline, point_main):7.1f} um")

cir_points = {name: pin_edge(*macros[name])[0] for name in macros if name.startswith("u_cir")}
spread = max(manhattan(a, b) for a in cir_points.values() for b in cir_points.values())
south_middle = (CORNER[0], (CHANNEL + 130.12 + KEEPOUT[1]) / 2)
print(f"CASE 4 CIR read registers span {spread:.1f} um, so some CIR lies at least {spread / 2:.1f} um from any reader")
for name, point in cir_points.items():
    print(f"  {name:8s} to a reader in the middle of the south part ({south_middle[0]:.1f}, {south_middle[1]:.1f}): "
          f"{manhattan(point, south_middle):7.1f} um")
steer = [pin_edge(*macros[name])[0] for name in ("u_steer0", "u_steer1")]
print(f"  steering read registers {manhattan(*steer):.1f} um apart")

# u_cir0's upper read data bits sit over u_cir2, so their registers stand west of u_cir2's channel
dout31 = (1476.00 + 405.89, 1228.50)
free = (1773.60 - CHANNEL, 1228.50 - CHANNEL)
print(f"  u_cir0 A_DOUT[31] at ({dout31[0]:.1f}, {dout31[1]:.1f}) to the nearest free place "
      f"({free[0]:.1f}, {free[1]:.1f}): {manhattan(dout31, free):.1f} um")

# CASE 5: CLOCK ENTRY
clock_pin = (0.0, (175.14 + 224.28) / 2)
clock_pin_mainline = (0.0, (615.72 + 745.92) / 2)
trunk = manhattan(clock_pin, bank)
trunk_mainline = manhattan(clock_pin_mainline, bank_mainline)
print(f"CASE 5 clock trunk {trunk:.1f} um (mainline {trunk_mainline:.1f} um), {trunk - trunk_mainline:.1f} um longer")
for name in macros:
    point, _ = pin_edge(*macros[name])
    print(f"  {name:8s} root to read gate {manhattan(bank, point):7.1f} um, pin to root to read gate "
          f"{trunk + manhattan(bank, point):7.1f} um, pin straight to the macro {manhattan(clock_pin, point):7.1f} um")
ahb = (CORNER[0], 100.0)
print(f"  hclk pin to the AHB slave at the south pins {manhattan(clock_pin, ahb):.1f} um "
      f"(mainline {manhattan(clock_pin_mainline, ahb):.1f} um)")

# CASE 6: GRID
tm1_per_um = 0.021 / 2.2
rail_per_um = 0.135 / 0.44
density = 28e-3 / 1e6
strap_pair = 37.8
feed = 150.0
strap = CORNER[1] - 11.34
strap_current = density * strap_pair
rail_current = density * 7.56
drops = {
    "TopMetal1 strap between two feeds 150 um apart": strap_current * tm1_per_um * feed ** 2 / 8,
    "TopMetal1 strap end 150 um past its last feed": strap_current * tm1_per_um * feed ** 2 / 2,
    "Metal1 rail end at the keep-out, 37.8 um to its strap": rail_current * rail_per_um * strap_pair ** 2 / 2,
    "Metal1 rail end, a strap lost at the notch's edge (75.6 um)": rail_current * rail_per_um * (2 * strap_pair) ** 2 / 2,
}
print(f"CASE 6 straps over the west half {strap:.1f} um long, {strap / feed:.1f} feed pitches, "
      f"{strap_current * 1e3 * strap:.2f} mA on one strap at 28 mA/mm2; limit 32.4 mV")
for name, drop in drops.items():
    print(f"  {name:58s} {drop * 1e3:6.3f} mV")
