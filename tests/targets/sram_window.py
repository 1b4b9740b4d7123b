"""The SRAM read window of make targets on offsets inside, after and before it.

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
print(f"SRAM READ WINDOW {'FAILED' if failures else 'PASSED'}: {failures} of {len(cases) + 1} checks wrong")
sys.exit(1 if failures else 0)
