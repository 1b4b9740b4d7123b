import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spares_used import SPARE_CLUSTERS, SPARE_FLOPS_PER_CLUSTER, read_spares_used  # noqa: E402

GROUPS = [(check, group) for check in ("setup", "hold") for group in ("all", "inputs", "outputs")]
SPARE_CLOCK_PIN = re.compile(r"spare_[a-z0-9]+_sdfrbpq_\d+/CLK")
UNCLOCKED = re.compile(r"Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.")


def read_figures(path, faults):
    slacks = {}
    findings = []
    if not os.path.isfile(path):
        faults.append(f"{path}: missing")
        return slacks, findings
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 4 and (fields[1], fields[2]) in GROUPS:
                try:
                    value = None if fields[3] == "none" else float(fields[3])
                    if value is not None and not math.isfinite(value):
                        raise ValueError
                    slacks[(fields[1], fields[2])] = value
                except ValueError:
                    faults.append(f"{path}: unreadable slack: {line.strip()}")
            elif fields[0] == "check_setup" and len(fields) == 2:
                findings.append(fields[1])
            elif fields[0] != "reference":
                faults.append(f"{path}: unreadable line: {line.strip()}")
    for key in GROUPS:
        if key not in slacks:
            faults.append(f"{path}: no {key[0]} slack for {key[1]}")
        elif slacks[key] is None and key[1] == "all":
            faults.append(f"{path}: no {key[0]} path at all")
    return slacks, findings


def read_warnings(path, faults):
    if not os.path.isfile(path):
        faults.append(f"{path}: missing")
        return
    with open(path, errors="replace") as file:
        for number, line in enumerate(file, 1):
            if re.search(r"\b(warning|error)\b", line, re.I):
                faults.append(f"{path}:{number}: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off SDC's slack with the project's constraints'.")
    parser.add_argument("cases", nargs="+", metavar="PREFIX",
                        help="folder and case, such as build/handoff/sdc/func_slow")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference in ns")
    parser.add_argument("--spares-used", help="list of the spares taken into use by a metal-only change")
    args = parser.parse_args()

    faults = []
    rows = []
    spares = 0
    # Flops taken into use keep their names and are clocked, and the free spare flops stay unclocked.
    taken = set()
    expected = None
    if args.spares_used:
        try:
            taken = {f"{spare.spare}/CLK" for spare in read_spares_used(args.spares_used) if spare.kind == "sdfrbpq"}
        except (OSError, ValueError) as error:
            sys.exit(f"Hand-off SDC check: {error}")
        expected = SPARE_CLUSTERS * SPARE_FLOPS_PER_CLUSTER - len(taken)
    for prefix in args.cases:
        if not re.fullmatch(r"[a-z]+_[a-z]+", os.path.basename(prefix)):
            sys.exit(f"{prefix}: not a folder and MODE_CORNER")
        mode, corner = os.path.basename(prefix).split("_")
        project, _ = read_figures(f"{prefix}_project.tsv", faults)
        handoff, findings = read_figures(f"{prefix}_handoff.tsv", faults)
        read_warnings(f"{prefix}_project.log", faults)
        read_warnings(f"{prefix}_handoff.log", faults)
        # The free spare flops' clock pins are tied low, so they are the only unclocked register pins
        # allowed, named one by one with their count.
        spare_pins = [finding for finding in findings if SPARE_CLOCK_PIN.fullmatch(finding) and finding not in taken]
        spares = max(spares, len(spare_pins))
        if expected is not None and len(spare_pins) != expected:
            faults.append(f"{prefix}_handoff.tsv: {len(spare_pins)} free spare flop clock pins unclocked, expected "
                          f"{expected} ({SPARE_CLUSTERS * SPARE_FLOPS_PER_CLUSTER} less {len(taken)} taken into use)")
        for finding in findings:
            unclocked = UNCLOCKED.fullmatch(finding)
            if finding in spare_pins or (unclocked and int(unclocked.group(1)) == len(spare_pins)):
                continue
            if finding in taken:
                faults.append(f"{prefix}_handoff.tsv: {finding} is unclocked, but its flop is listed as taken into use")
                continue
            faults.append(f"{prefix}_handoff.tsv: check_setup: {finding}")
        for key in GROUPS:
            if key not in project or key not in handoff:
                continue
            ours, theirs = project[key], handoff[key]
            if ours is None or theirs is None:
                difference = ""
                verdict = "ok" if ours is theirs else "MISS"
            else:
                difference = f"{(theirs - ours) * 1000:+.1f}"
                verdict = "ok" if abs(theirs - ours) <= args.tolerance else "MISS"
            if verdict != "ok":
                faults.append(f"{mode} {corner}: {key[0]} slack {key[1]} differs")
            show = lambda value: "none" if value is None else f"{value:.3f}"
            rows.append([mode, corner, key[0], key[1], show(ours), show(theirs), difference, verdict])

    header = ["mode", "corner", "check", "paths", "project ns", "hand-off ns", "diff ps", "result"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"Hand-off SDC check: {len(faults)} faults")
    print(f"Hand-off SDC check: {len(args.cases)} cases within {args.tolerance * 1000:.0f} ps, no warning, "
          f"{spares} {'free ' if args.spares_used else ''}spare flop clock pins tied and unclocked")


if __name__ == "__main__":
    main()
