import argparse
import ast
import fnmatch
import operator
import os
import re
import sys
import textwrap


def command_lines(lines, index):
    count = 1
    while lines[index + count - 1].rstrip("\n").endswith("\\") and index + count < len(lines):
        count += 1
    return count


def inline_shared(mode_sdc, common_sdc):
    with open(mode_sdc) as file:
        mode = file.readlines()
    with open(common_sdc) as file:
        common = file.readlines()

    # The mode file finds the shared part by a path that holds only in the
    # project, so the section from its heading to the source command is
    # replaced by the shared file itself.
    sources = [i for i, line in enumerate(mode) if re.match(r"\s*source\s+\$shared\s*$", line)]
    headings = [i for i, line in enumerate(mode) if line.strip() == "# SHARED CONSTRAINTS"]
    if len(sources) != 1 or len(headings) != 1 or headings[0] > sources[0]:
        sys.exit(f"{mode_sdc}: expected one '# SHARED CONSTRAINTS' section ending in 'source $shared'")
    shared = list(common)
    if not shared[-1].endswith("\n"):
        shared[-1] += "\n"
    return mode[:headings[0]] + shared + mode[sources[0] + 1:]


def drop_commands(lines, commands, output):
    kept = []
    dropped = dict.fromkeys(commands, 0)
    index = 0
    while index < len(lines):
        span = command_lines(lines, index)
        words = lines[index].split()
        if words and words[0] in dropped:
            dropped[words[0]] += 1
        else:
            kept.extend(lines[index:index + span])
        index += span
    for command, count in dropped.items():
        print(f"{output}: left out {count} {command} command(s)")
    return kept


# RESOLVED CONSTRAINTS
# The shared part reads the port budgets against the mean clock arrival
# through the sign-off command's procedures, which the chip's tools lack.
# Their answers on the routed block are read from the reference session,
# and every variable and expression is replaced by its value, so that the
# file holds plain SDC commands only.
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
             ast.Div: operator.truediv, ast.USub: operator.neg, ast.UAdd: operator.pos}


class Unresolved(Exception):
    pass


def evaluate(expression):
    def walk(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return node.value
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            left, right = walk(node.left), walk(node.right)
            if isinstance(node.op, ast.Div) and isinstance(left, int) and isinstance(right, int):
                raise Unresolved(f"integer division in '{expression}'")
            return OPERATORS[type(node.op)](left, right)
        if isinstance(node, ast.UnaryOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.operand))
        raise Unresolved(f"'{expression}' is not plain arithmetic")
    try:
        tree = ast.parse(expression, mode="eval")
    except SyntaxError:
        raise Unresolved(f"'{expression}' is not plain arithmetic")
    return f"{walk(tree.body):.9g}"


def substitute(text, values):
    def variable(match):
        name = match.group(1)
        if name not in values:
            raise Unresolved(f"variable ${name} has no value")
        return values[name]
    return re.sub(r"\$\{?(\w+)\}?", variable, text)


# A setting with a default, such as clk's period, takes the value that the
# environment of this run gives it, as the timer did when it read the file.
SETTING = re.compile(r"\[expr\s+\{\[info exists ::env\((\w+)\)\]\s*\?\s*\$::env\((\w+)\)\s*:\s*([-\d.]+)\s*\}\]")


def setting(match):
    name, again, default = match.groups()
    if name != again:
        raise Unresolved(f"the setting reads {again} where it tests {name}")
    return evaluate(os.environ.get(name, default))


def resolve_expressions(text, values):
    def expression(match):
        return evaluate(substitute(match.group(1), values))
    text = SETTING.sub(setting, text)
    return re.sub(r"\[expr\s+\{([^{}\[\]]*)\}\]", expression, text)


# Bus ranges such as scan_in[7:0] are written out bit by bit.
def bits(match):
    name, left, right = match.group(1), int(match.group(2)), int(match.group(3))
    return " ".join(f"{name}[{bit}]" for bit in range(min(left, right), max(left, right) + 1))


def read_references(path):
    references = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                if len(fields) != 4:
                    sys.exit(f"{path}: unreadable line: {line.strip()}")
                references[fields[1]] = {"pin": fields[2], "mean": float(fields[3])}
    if not references:
        sys.exit(f"{path}: no reference pins")
    return references


def comment(text):
    return [f"# {line}\n" for line in textwrap.wrap(text, width=94)]


def arrival_section(references, corner):
    means = " and ".join(f"{value['mean']:.3f} ns for {clock}" for clock, value in sorted(references.items()))
    return ["# CLOCK ARRIVAL\n"] + comment(
        "The tree is built, so the clocks are propagated. Port budgets count from the mean clock "
        f"arrival at the registers, which is {means} at the {corner} corner. Each port delay names "
        "the register nearest that mean as its reference pin.") + ["set_propagated_clock [all_clocks]\n"]


def resolve(lines, references, corner, source):
    values = {}
    clocks = {}
    paragraphs = [[]]
    for line in lines:
        if line.strip():
            paragraphs[-1].append(line)
        elif paragraphs[-1]:
            paragraphs.append([])

    written = []
    arrival_written = False
    for paragraph in paragraphs:
        kept = []
        commands = 0
        helper = False
        index = 0
        while index < len(paragraph):
            span = command_lines(paragraph, index)
            text = "".join(paragraph[index:index + span])
            index += span
            words = text.split()
            if words[0].startswith("#"):
                kept.append(text)
                continue
            commands += 1
            try:
                if words[0] == "source":
                    if len(words) != 2 or os.path.basename(words[1]) != "sdc.tcl":
                        raise Unresolved(f"sources {words[1:]}, which the hand-off can't carry")
                    helper = True
                    continue
                if words[0] == "set":
                    match = re.fullmatch(r"set\s+(\w+)\s+(.+?)\s*", text, re.S)
                    if not match:
                        raise Unresolved("unreadable set command")
                    name, value = match.groups()
                    arrival = re.fullmatch(r"\[at_mean_arrival\s+(\w+)\]", value)
                    mean = re.fullmatch(r"\[mean_clock_arrival\s+(\w+)\]", value)
                    if arrival or mean:
                        clock = (arrival or mean).group(1)
                        if clock not in references:
                            raise Unresolved(f"no reference pin for clock {clock}")
                        if arrival:
                            clocks[name] = f"-clock {clock} -reference_pin [get_pins {{{references[clock]['pin']}}}]"
                        else:
                            values[name] = f"{references[clock]['mean']:.6f}"
                    else:
                        values[name] = substitute(resolve_expressions(value, values), values)
                        if not re.fullmatch(r"-?[\d.]+(e-?\d+)?", values[name]):
                            raise Unresolved(f"${name} is not a number: {value}")
                    continue
                expanded = []
                for part in re.split(r"(\{\*\}\$\w+)", text):
                    if part.startswith("{*}$"):
                        name = part[4:]
                        if name not in clocks:
                            raise Unresolved(f"{part} names no clock arrival")
                        expanded.append(clocks[name])
                    else:
                        plain = resolve_expressions(part, values)
                        plain = substitute(plain, values)
                        plain = re.sub(r"\b(\w+)\[(\d+):(\d+)\]", bits, plain)
                        if re.search(r"\[(expr|at_mean_arrival|mean_clock_arrival)\b|\{\*\}", plain):
                            raise Unresolved("expression left after substitution")
                        expanded.append(plain)
                kept.append("".join(expanded))
            except Unresolved as error:
                sys.exit(f"{source}: {error}: {text.strip()}")

        if helper and not arrival_written:
            written.append(arrival_section(references, corner))
            arrival_written = True
        if commands and not any(not line.startswith("#") for line in kept):
            continue
        if kept:
            written.append(kept)

    if clocks and not arrival_written:
        sys.exit(f"{source}: clock arrivals are used without the sign-off procedures")
    return [line for paragraph in written for line in paragraph + ["\n"]][:-1]


# ASYNCHRONOUS INPUTS
# An input that has only a bound and no port delay counts as unconstrained
# in check_setup, and so do its endpoints. It gets a delay of 0 on a clock,
# which the bound overrides.
def timed_ports(lines):
    ports = []
    for line in lines:
        if line.startswith("set_input_delay"):
            for match in re.finditer(r"\[get_ports\s+(\{[^}]*\}|\S+?)[\s\]]", line):
                ports.extend(match.group(1).strip("{}").split())
    return ports


def asynchronous_inputs(lines, inputs):
    patterns = timed_ports(lines)
    added = []
    for port, clock in inputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            continue
        if not any(re.search(rf"set_max_delay .*-from \[get_ports {re.escape(port)}\]", line) for line in lines):
            sys.exit(f"{port} has neither a port delay nor a bound")
        added.append(f"set_input_delay 0 -clock {clock} [get_ports {port}]\n")
    if not added:
        return lines
    ports = [re.search(r"\[get_ports (\S+)\]", line).group(1) for line in added]
    subject = f"{ports[0]} has" if len(ports) == 1 else f"{', '.join(ports[:-1])} and {ports[-1]} have"
    return lines + ["\n", "# ASYNCHRONOUS INPUTS\n"] + comment(
        f"{subject} no port budget, only the bound above, and hold is not checked. A delay of 0 on "
        "a clock, which the bound overrides, keeps the timer from counting the port and its endpoints "
        "as unconstrained.") + added


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints as one file, with the shared part inlined.")
    parser.add_argument("mode_sdc")
    parser.add_argument("common_sdc")
    parser.add_argument("output")
    parser.add_argument("--drop", action="append", default=[], metavar="COMMAND",
                        help="leave out every use of this command from both files")
    parser.add_argument("--references", metavar="FIGURES",
                        help="reference session's figures; resolves the clock arrivals, variables and expressions")
    parser.add_argument("--corner", help="corner named in the clock arrival comment")
    parser.add_argument("--title", help="first line of the file, a comment")
    parser.add_argument("--asynchronous", action="append", default=[], metavar="PORT=CLOCK",
                        help="input bounded without a port delay, to get a delay of 0 on the clock")
    args = parser.parse_args()

    lines = inline_shared(args.mode_sdc, args.common_sdc)
    if args.drop:
        lines = drop_commands(lines, args.drop, args.output)
    if args.references:
        lines = resolve(lines, read_references(args.references), args.corner, args.mode_sdc)
        lines = asynchronous_inputs(lines, [item.split("=", 1) for item in args.asynchronous])
    if args.title:
        lines = [f"# {args.title}\n", "\n"] + lines

    with open(args.output, "w") as file:
        file.writelines(lines)


if __name__ == "__main__":
    main()
