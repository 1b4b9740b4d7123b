#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)")
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
SUPPLY = {"VDD", "VSS"}
NORTH_EAST = "north-east"
NORTH_WEST = "north-west"


def read_pins(path):
    units = None
    die = None
    pins = []
    inside = False
    name = None
    shape = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    sys.exit("pin_table: the die is not a rectangle in " + path)
                die = numbers
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                start = PIN.match(line)
                if start:
                    name, shape = start.group(1), None
                    continue
                match = SHAPE.search(line)
                if match:
                    shape = (match.group(1), [int(value) for value in match.groups()[1:]])
                match = PLACE.search(line)
                if match and name not in SUPPLY:
                    if shape is None or match.group(3) != "N":
                        sys.exit("pin_table: pin %s has no shape or is turned" % name)
                    x, y = int(match.group(1)), int(match.group(2))
                    layer, (x0, y0, x1, y1) = shape
                    pins.append((name, layer, (x + x0, y + y0, x + x1, y + y1)))
    if units is None or die is None or not inside:
        sys.exit("pin_table: no UNITS, DIEAREA or PINS section in " + path)
    return units, die, pins


def edge_of(box, die, notch):
    x0, y0, x1, y1 = box
    if y0 == die[1]:
        return "South", None
    if y1 == die[3]:
        return "North", None
    if x0 == die[0]:
        return "West", None
    if x1 == die[2]:
        return "East", None

    # A pin inside the die sits on an inner edge of the notch, along its long side. The notch's
    # inner vertical edge is its west edge in mainline's L and its east edge in the derivative's.
    if x1 - x0 < y1 - y0:
        edge, line, middle = "Notch south", y1, die[1] + die[3]
    elif notch == NORTH_WEST:
        edge, line, middle = "Notch east", x0, die[0] + die[2]
    else:
        edge, line, middle = "Notch west", x1, die[0] + die[2]
    if 2 * line != middle:
        sys.exit("pin_table: a pin at %s is on no edge of the %s notch" % (box, notch))
    return edge, line


def split_bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def descending(bits):
    return len(bits) > 1 and None not in bits and bits == list(range(bits[0], bits[-1] - 1, -1))


def label(bus, bits):
    if bits == [None]:
        return "``%s``" % bus
    if len(bits) == 1:
        return "``%s[%d]``" % (bus, bits[0])
    # Bits are named high to low. Bit 0 sits at the lowest coordinate, or at the highest on a
    # mirrored edge, whose centres are then given from bit 0 on. Any other order is spelt out.
    if bits == list(range(bits[0], bits[-1] + 1)):
        return "``%s[%d:%d]``" % (bus, bits[-1], bits[0])
    if descending(bits):
        return "``%s[%d:%d]``" % (bus, bits[0], bits[-1])
    return "``%s``, bits %s in pin order" % (bus, ", ".join(str(bit) for bit in bits))


def main():
    parser = argparse.ArgumentParser(description="Signal pin table by edge, as reStructuredText, from a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--notch", choices=(NORTH_EAST, NORTH_WEST), default=NORTH_EAST,
                        help="the notched quarter: north-east for mainline's layout, north-west for the derivative's")
    arguments = parser.parse_args()
    units, die, pins = read_pins(arguments.def_file)

    # GROUP BY EDGE AND BUS
    groups = {}
    for name, layer, box in pins:
        edge, inner = edge_of(box, die, arguments.notch)
        horizontal = edge in ("South", "North", "Notch south")
        centre = (box[0] + box[2]) / 2 if horizontal else (box[1] + box[3]) / 2
        bus, bit = split_bit(name)
        key = (edge, inner, bus, layer)
        groups.setdefault(key, []).append((centre / units, bit))
    rows = []
    for (edge, inner, bus, layer), members in groups.items():
        members.sort()
        centres = [centre for centre, _ in members]
        if inner is None:
            where = edge
        else:
            where = "%s, %s = %.2f" % (edge, "y" if edge == "Notch south" else "x", inner / units)
        axis = "x" if edge in ("South", "North", "Notch south") else "y"
        bits = [bit for _, bit in members]
        if len(centres) == 1:
            span = "%s = %.2f" % (axis, centres[0])
        elif descending(bits):
            span = "%s = %.2f to %.2f" % (axis, max(centres), min(centres))
        else:
            span = "%s = %.2f to %.2f" % (axis, min(centres), max(centres))
        rows.append((edge, min(centres), where, label(bus, bits), layer, str(len(centres)), span))
    order = {"West": 0, "South": 1, "Notch south": 2, "Notch west": 3, "Notch east": 3, "North": 4, "East": 5}
    rows.sort(key=lambda row: (order[row[0]], row[1]))

    # TABLE
    header = ("Edge", "Port", "Layer", "Pins", "Pin centres (um)")
    cells = [row[2:] for row in rows]
    widths = [max(len(item) for item in column) for column in zip(header, *cells)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    previous = None
    for row in cells:
        shown = ("" if row[0] == previous else row[0],) + row[1:]
        previous = row[0]
        lines.append("  ".join(item.ljust(width) for item, width in zip(shown, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print("pin_table: %d signal pins" % len(pins), file=sys.stderr)


if __name__ == "__main__":
    main()
