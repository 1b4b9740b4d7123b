#!/usr/bin/env python3
"""Cut the combinational fan-in of some nets out of the flat netlist, as a module of its own.

The cone stops at flop outputs, ports and tie cells. Each input is named after the flop or port
that drives it (hierarchy separators become '__'), so that a reference written from the RTL can
be compared with it. A flop with reset value 1 holds the complement of its register and gets the
suffix '_inverted'. Nets given with --tie are cut and driven by 0.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

instance_re = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def clean(net):
    return net.strip()


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    loads = {}
    for match in instance_re.finditer(text):
        kind, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: clean(net) for pin, net in pin_re.findall(body)}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, driver, loads


def is_boundary(kind):
    return ("dfr" in kind or "dlh" in kind or "dll" in kind or "tie" in kind
            or kind.startswith("RM_") or "slgcp" in kind or "lgcp" in kind)


def signal_name(text):
    name = text.lstrip("\\").strip()
    name = re.sub(r"\$_\w+$", "", name)
    name = name.replace("/", "__").replace(".", "_")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--net", action="append", required=True, help="net to cut, as out=NET")
    parser.add_argument("--tie", action="append", default=[], help="net driven by 0 in the cone")
    parser.add_argument("--module", default="cone")
    parser.add_argument("--leaves", help="file to list the cone's inputs and their drivers")
    args = parser.parse_args()

    cells, driver, _ = read_netlist(args.netlist)
    targets = [item.split("=", 1) for item in args.net]
    tied = set(args.tie)

    # WALK THE FAN-IN
    inputs = {}
    taken = set()
    stack = [net for _, net in targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in tied:
            continue
        if net not in driver:
            inputs[net] = signal_name(net)
            continue
        name, pin = driver[net]
        kind, pins = cells[name]
        if is_boundary(kind):
            label = signal_name(name) if pin == "Q" else signal_name(name) + "_" + pin
            # A flop that resets to 1 is built from a reset-to-0 flop holding the complement
            if "_PN1" in name:
                label = re.sub(r"^(\w+?)(\[\d+\])?$", r"\1_inverted\2", label)
            inputs[net] = label
            continue
        taken.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)

    # WRITE THE MODULE
    wire_names = {}

    def wire(net):
        if net in tied:
            return "1'b0"
        if net in inputs:
            return inputs[net]
        if net not in wire_names:
            wire_names[net] = "w%d" % len(wire_names)
        return wire_names[net]

    body = []
    for name in sorted(taken):
        kind, pins = cells[name]
        connections = ", ".join(".%s(%s)" % (pin, wire(net)) for pin, net in sorted(pins.items()))
        body.append("  %s c%d (%s);" % (kind, len(body), connections))
    # Bits of one register become one bus port
    widths = {}
    for label in inputs.values():
        bit = re.match(r"(\w+)\[(\d+)\]$", label)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (label, -1)
        widths[base] = max(widths.get(base, -1), index)
    ports = sorted(widths)
    out = sys.stdout
    out.write("module %s (\n" % args.module)
    out.write("".join("  input  wire %s%s,\n" % ("[%d:0] " % widths[port] if widths[port] >= 0 else "", port)
                      for port in ports))
    out.write(",\n".join("  output wire %s" % label for label, _ in targets))
    out.write("\n);\n")
    for net, name in sorted(wire_names.items(), key=lambda item: item[1]):
        out.write("  wire %s;\n" % name)
    out.write("\n".join(body) + "\n")
    for label, net in targets:
        out.write("  assign %s = %s;\n" % (label, wire(net)))
    out.write("endmodule\n")
    print("cone: %d cells, %d inputs" % (len(taken), len(ports)), file=sys.stderr)
    if args.leaves:
        with open(args.leaves, "w") as handle:
            for net, label in sorted(inputs.items(), key=lambda item: item[1]):
                handle.write("%s %s\n" % (label, net))


if __name__ == "__main__":
    main()
