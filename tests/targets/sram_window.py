"""The SRAM read windows of make targets on offsets inside, after and before them.

Usage: python3 tests/targets/sram_window.py
"""
import importlib.util
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "scripts"))
spec = importlib.util.spec_from_file_location("check_targets", root / "scripts" / "check_targets.py")
targets = importlib.util.module_from_spec(spec)
spec.loader.exec_module(targets)

# The window that the specification plans, section Clock budgets of the grade.
PLANNED_NS = (-1.0, 0.0)

low, high = targets.SRAM_READ_WINDOW_NS
reads = {"u_cir0/u_macro": (32, 32, 1.50), "u_steer0/u_macro": (48, 48, 1.52)}
cases = {
    "inside": ({"u_cir0/u_macro": 1.50 - 0.43, "u_steer0/u_macro": 1.52 - 0.05}, True),
    "late": ({"u_cir0/u_macro": 1.50 - 0.43, "u_steer0/u_macro": 1.52 + high + 0.01}, False),
    "early": ({"u_cir0/u_macro": 1.50 + low - 0.01, "u_steer0/u_macro": 1.52 - 0.43}, False),
    "unread": ({"u_cir0/u_macro": 1.07, "u_cir1/u_macro": 1.07}, False),
}
failures = int(targets.SRAM_READ_WINDOW_NS != PLANNED_NS)
print(f"{'FAIL' if failures else 'PASS'} planned window: make targets holds {low:+.3f} to {high:+.3f} ns, "
      f"the specification {PLANNED_NS[0]:+.3f} to {PLANNED_NS[1]:+.3f} ns")
for name, (srams, wanted) in cases.items():
    report = targets.Report()
    targets.check_read_offsets(report, "slow", srams, reads, targets.SRAM_READ_WINDOW_NS, "case " + name)
    passed = report.failures == 0
    failures += passed != wanted
    print(f"{'PASS' if passed == wanted else 'FAIL'} case {name}: the window "
          f"{'passed' if passed else 'failed'} it, as {'wanted' if passed == wanted else 'not wanted'}")
checks = len(cases) + 1

# COST-DOWN CHIP
# The 512-word SRAMs' windows per corner, from the specification's section Cost-down derivative
# with 512-word CIR memories. The steering SRAMs keep mainline's.
PLANNED_512_NS = {"slow_1p08V_125C": (-1.8, -0.9), "fast_1p32V_m40C": (-1.8, 0.0)}
windows = targets.CIR512_READ_WINDOWS_NS
planned = {targets.CIR512_MASTER: PLANNED_512_NS,
           targets.STEER_MASTER: {corner: PLANNED_NS for corner in targets.CORNERS}}
wrong = windows != planned
failures += wrong
checks += 1
print(f"{'FAIL' if wrong else 'PASS'} planned cost-down windows: make targets holds "
      + "; ".join(f"{targets.CIR512_WINDOW_NAMES[master]} {corner} {low:+.3f} to {high:+.3f} ns"
                  for master, corners in windows.items() for corner, (low, high) in corners.items()))

reads = {"u_cir01/u_macro": (32, 32, 2.20, 2.30), "u_cir23/u_macro": (32, 32, 2.25, 2.35),
         "u_cir45/u_macro": (32, 32, 2.10, 2.40), "u_steer0/u_macro": (48, 48, 1.52, 1.55),
         "u_steer1/u_macro": (48, 48, 1.50, 1.56)}


def placed(cir45, steer1=-0.43):
    """SRAM clock times with u_cir45 at offset cir45 from its own read registers."""
    srams = {"u_cir01/u_macro": 2.20 - 1.35 + 0.05, "u_cir23/u_macro": 2.25 - 1.30,
             "u_steer0/u_macro": 1.52 - 0.40, "u_steer1/u_macro": 1.50 + steer1}
    if cir45 is not None:
        srams["u_cir45/u_macro"] = 2.10 + cir45
    return srams


slow, fast = targets.CORNERS
cases = {
    # u_cir45's earliest read register at 2.10 ns and its latest at 2.40 ns
    "inside, slow": (slow, placed(-1.35), True),
    "inside, fast": (fast, placed(-0.60), True),
    "late 512-word, slow": (slow, placed(-0.89), False),
    "late 512-word, fast": (fast, placed(+0.01), False),
    "early 512-word, slow": (slow, placed(-1.8 + 0.3 - 0.01), False),
    "early 512-word, fast": (fast, placed(-1.8 + 0.3 - 0.01), False),
    "unread 512-word, slow": (slow, placed(-1.35), False),
    "missing 512-word, fast": (fast, placed(None), False),
    "unplanned SRAM, slow": (slow, dict(placed(-1.35), **{"u_cir67/u_macro": 1.0}), False),
    "early steering, fast": (fast, placed(-0.60, steer1=-1.01), False),
}
unread = {name: read for name, read in reads.items() if name != "u_cir45/u_macro"}
for name, (corner, srams, wanted) in cases.items():
    report = targets.Report()
    targets.check_read_windows(report, corner, srams, unread if name.startswith("unread") else reads, "case " + name)
    passed = report.failures == 0
    failures += passed != wanted
    print(f"{'PASS' if passed == wanted else 'FAIL'} cost-down case {name}: the windows "
          f"{'passed' if passed else 'failed'} it, as {'wanted' if passed == wanted else 'not wanted'}")
checks += len(cases)

print(f"SRAM READ WINDOW {'FAILED' if failures else 'PASSED'}: {failures} of {checks} checks wrong")
sys.exit(1 if failures else 0)
