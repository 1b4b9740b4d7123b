#!/usr/bin/env python3
"""Runs the spare checks on a released layout, on a small metal-only change of it with its list of
spares taken into use, and on planted faults, and compares each verdict with the one expected."""
import argparse
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(PROJECT, "scripts"))
from scan_chains import Netlist, read_directions  # noqa: E402

CHECKS = ("spare_check", "targets", "scan_chains", "compare_sdc")
HEADER = "spare\tkind\tfunction\tx\ty\n"
OLD_HEADER = "spare\tname\tkind\tfunction\tx\ty\n"
TAKEN = [("spare_finder0_sdfrbpq_0", "sdfrbpq", "floor register"),
         ("spare_finder0_nand2_0", "nand2", "floor compare"),
         ("spare_finder0_nand3_0", "nand3", "floor compare (nand2 from a nand3)")]
OTHER_FLOP = ("spare_regs0_sdfrbpq_1", "sdfrbpq", "planted")

# Variant: layout fault, list (none, good, other_flop, wrong_place, old_format), expected verdicts
# in the order of CHECKS. A check that does not cover a fault is expected to pass.
VARIANTS = [
    ("release", None, "none", "PPPP"),
    ("eco_without_list", "none", "none", "FPFP"),
    ("eco", "none", "good", "PPPP"),
    ("listed_missing", "listed_missing", "other_flop", "FFFP"),
    ("listed_left_free", "none", "other_flop", "FPFF"),
    ("list_wrong_place", "none", "wrong_place", "FFPP"),
    ("list_old_format", "none", "old_format", "FFFF"),
    ("unlisted_rewired", "unlisted_rewired", "good", "FPPP"),
    ("unlisted_flop_clocked", "unlisted_flop_clocked", "good", "FPFF"),
    ("unlisted_moved", "unlisted_moved", "good", "FPPP"),
    ("unlisted_lost", "unlisted_lost", "good", "FFPP"),
    ("unlisted_resized", "unlisted_resized", "good", "FFPP"),
    ("flop_unclocked", "flop_unclocked", "good", "FPFF"),
    ("flop_unchained", "flop_unchained", "good", "FPFP"),
    ("listed_moved", "listed_moved", "good", "FFPP"),
    ("listed_turned", "listed_turned", "good", "FPPP"),
    ("listed_resized", "listed_resized", "good", "FFFP"),
]


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=600)
    with open(log) as handle:
        text = handle.read()
    return result.returncode, text


def def_places(path, names):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in names:
                places[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
            if line.startswith("END COMPONENTS"):
                break
    return places


def write_list(path, kind, places):
    if kind == "none":
        return None
    rows = list(TAKEN) + ([OTHER_FLOP] if kind == "other_flop" else [])
    with open(path, "w") as handle:
        handle.write(OLD_HEADER if kind == "old_format" else HEADER)
        for spare, spare_kind, function in rows:
            x, y = places[spare]
            if kind == "wrong_place" and spare_kind == "nand2":
                x += 0.48
            if kind == "old_format":
                handle.write(f"{spare}\t{spare}\t{spare_kind}\t{function}\t{x:.3f}\t{y:.3f}\n")
            else:
                handle.write(f"{spare}\t{spare_kind}\t{function}\t{x:.3f}\t{y:.3f}\n")
    return path


def chain_log(base_log, base_netlist, models, neighbour, target):
    """The placement log's chain lengths with one flop more in the neighbour's chain."""
    netlist = Netlist(base_netlist, read_directions(models))
    chain = next(index for index in range(9) if neighbour in netlist.trace(index)[0])
    with open(base_log) as handle, open(target, "w") as out:
        for line in handle:
            match = re.search(r"Scan chain (\d+) on (\w+): (\d+) flops", line)
            if match and int(match.group(1)) == chain:
                line = line.replace(f": {match.group(3)} flops", f": {int(match.group(3)) + 1} flops")
            out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder with the release's 6_final.odb, lory_aoa_final.def, "
                        "lory_aoa_final.v, lory_aoa_floorplan.def, 3_spares.rpt, 3_3_place_gp.log, synth.v, "
                        "synth_settings.txt")
    parser.add_argument("--handoff", required=True, help="the release's hand-off folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="slow corner Liberty, cells first")
    parser.add_argument("--layout-exe", required=True, help="place-and-route binary that reads the database")
    parser.add_argument("--only", nargs="*", help="variants to run")
    args = parser.parse_args()
    base = os.path.abspath(args.base)
    spare_names = {row[0] for row in TAKEN} | {OTHER_FLOP[0]}
    places = def_places(os.path.join(base, "lory_aoa_final.def"), spare_names)
    scan_log = None
    misses = 0

    print(f"{'variant':24} " + " ".join(f"{check:12}" for check in CHECKS))
    for name, fault, list_kind, expected in VARIANTS:
        if args.only and name not in args.only:
            continue
        work = os.path.abspath(os.path.join(args.work, name))
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        used = write_list(os.path.join(work, "spares_used.tsv"), list_kind, places)
        env = dict(os.environ, REPORTS_DIR=base, SPARES_USED=used or "",
                   SPARES_BASE_DEF=os.path.join(base, "lory_aoa_final.def"),
                   SPARES_BASE_ODB=os.path.join(base, "6_final.odb"), SPARES_FAULT=fault or "none",
                   SPARES_OUT=work, SPARES_CHECK=os.path.join(PROJECT, "flow", "spare_check.tcl"))
        verdicts = {}
        messages = {}

        # Spare check, in a session on the changed database
        if fault is None:
            with open(os.path.join(work, "release.tcl"), "w") as handle:
                handle.write(f"read_db {env['SPARES_BASE_ODB']}\nset ::spare_stage \"in the final layout\"\n"
                             f"source {env['SPARES_CHECK']}\n")
            code, text = run([args.layout_exe, "-no_init", "-exit", os.path.join(work, "release.tcl")],
                             os.path.join(work, "spare_check.log"), env)
            layout_def = os.path.join(base, "lory_aoa_final.def")
            netlist = os.path.join(base, "lory_aoa_final.v")
        else:
            code, text = run([args.layout_exe, "-no_init", "-exit", os.path.join(PROJECT, "tests", "review",
                                                                          "spares_used_eco.tcl")],
                             os.path.join(work, "spare_check.log"), env)
            layout_def = os.path.join(work, "lory_aoa_final.def")
            netlist = os.path.join(work, "lory_aoa_final.v")
        passed = code == 0 and "FLW-1314" in text
        verdicts["spare_check"] = passed
        messages["spare_check"] = next((line for line in text.splitlines() if "FLW-131" in line and
                                        ("ERROR" in line or "1314" in line)), text.strip().splitlines()[-1])
        if not os.path.isfile(netlist):
            print(f"{name}: the session wrote no netlist, see {work}/spare_check.log")
            misses += 1
            continue

        # Scan chains, with the placement log's lengths less or plus the flop taken into the chain
        log = os.path.join(base, "3_3_place_gp.log")
        if fault is not None:
            if scan_log is None:
                scan_log = os.path.join(args.work, "3_3_place_gp_eco.log")
                with open(os.path.join(work, "neighbour.txt")) as handle:
                    chain_log(log, os.path.join(base, "lory_aoa_final.v"), args.models, handle.read().strip(),
                              scan_log)
            log = scan_log
        command = [sys.executable, "-B", os.path.join(PROJECT, "scripts", "scan_chains.py"), netlist,
                   "--models", *args.models, "--log", log] + (["--spares-used", used] if used else [])
        code, text = run(command, os.path.join(work, "scan_chains.log"))
        verdicts["scan_chains"] = code == 0 and "PASS scan chains" in text
        messages["scan_chains"] = "; ".join(line for line in text.splitlines() if line.startswith(("FAIL", "PASS")))

        # Spare cell target
        command = [sys.executable, "-B", os.path.join(PROJECT, "scripts", "check_targets.py"), "--run", name,
                   "--netlist", os.path.join(base, "synth.v"),
                   "--synth-settings", os.path.join(base, "synth_settings.txt"),
                   "--rtl", os.path.join(PROJECT, "rtl", "lory_aoa.sv"),
                   "--sizing", os.path.join(PROJECT, "runs", "sizing.rst"),
                   "--floorplan-def", os.path.join(base, "lory_aoa_floorplan.def"), "--def", layout_def,
                   "--lef", *args.lef, "--report", "none", "--timing", "none", "--only", "spares"] \
            + (["--spares-used", used] if used else [])
        code, text = run(command, os.path.join(work, "targets.log"))
        verdicts["targets"] = code == 0 and "PASSED" in text
        messages["targets"] = next((line for line in text.splitlines() if "spare_cells" in line or "inputs" in line),
                                   text.strip().splitlines()[-1])

        # Hand-off constraints check: the release's slack lines and logs, with the findings of
        # check_setup on this netlist under the release's func slow SDC
        case = os.path.join(work, "sdc", "func_slow")
        os.makedirs(os.path.dirname(case))
        for suffix in ("_project.tsv", "_project.log", "_handoff.log"):
            shutil.copy(os.path.join(args.handoff, "sdc", "func_slow" + suffix), case + suffix)
        findings = case + "_findings.tsv"
        sta_env = dict(os.environ, HANDOFF_LIBS=" ".join(args.libs), HANDOFF_NETLIST=netlist,
                       HANDOFF_SDC=os.path.join(args.handoff, "lory_aoa_func_slow.sdc"), HANDOFF_FIGURES=findings)
        run(["sta", "-no_init", "-exit", os.path.join(PROJECT, "tests", "review", "spares_used_setup.tcl")],
            os.path.join(work, "setup.log"), sta_env)
        with open(os.path.join(args.handoff, "sdc", "func_slow_handoff.tsv")) as handle:
            slacks = [line for line in handle if line.startswith("slack\t")]
        with open(findings) as handle, open(case + "_handoff.tsv", "w") as out:
            out.writelines(handle.readlines() + slacks)
        command = [sys.executable, "-B", os.path.join(PROJECT, "flow", "handoff", "compare_sdc.py"), case] \
            + (["--spares-used", used] if used else [])
        code, text = run(command, os.path.join(work, "compare_sdc.log"))
        verdicts["compare_sdc"] = code == 0
        messages["compare_sdc"] = "; ".join(line for line in text.splitlines()
                                            if line.startswith(("FAIL", "Hand-off")))

        row = []
        for check, want in zip(CHECKS, expected):
            got = "P" if verdicts[check] else "F"
            row.append(("PASS" if got == "P" else "FAIL") + ("" if got == want else " MISS"))
            misses += got != want
        print(f"{name:24} " + " ".join(f"{cell:12}" for cell in row))
        for check in CHECKS:
            print(f"    {check}: {messages[check][:400]}")
    print(f"{misses} verdicts differ from the expected" if misses else "Every verdict as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
