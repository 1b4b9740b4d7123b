"""The SRAM read window of make targets against the latest read data register.

Hold at the read data registers is set by the latest of them, so an SRAM inside the window on its
earliest register but more than 1.0 ns before its latest one must fail the target.

Usage: python3 tests/review/sram_window_latest.py
"""
import importlib.util
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "scripts"))
spec = importlib.util.spec_from_file_location("check_targets", root / "scripts" / "check_targets.py")
targets = importlib.util.module_from_spec(spec)
spec.loader.exec_module(targets)

low, high = targets.SRAM_READ_WINDOW_NS

# Read registers 0.25 ns apart, within the grade's skew budget of 0.267 ns.
reads = {"u_cir0/u_macro": [32, 32, 1.50, 1.75], "u_steer0/u_macro": [48, 48, 1.52, 1.60]}
cases = {
    "inside at both": ({"u_cir0/u_macro": 1.50 - 0.40, "u_steer0/u_macro": 1.52 - 0.40}, True),
    "early on the latest": ({"u_cir0/u_macro": 1.50 + low + 0.02, "u_steer0/u_macro": 1.52 - 0.40}, False),
}
failures = 0
for name, (srams, wanted) in cases.items():
    report = targets.Report()
    targets.check_read_offsets(report, "fast", srams, reads, targets.SRAM_READ_WINDOW_NS, "case " + name)
    passed = report.failures == 0
    latest = min(time - reads[sram][-1] for sram, time in srams.items())
    failures += passed != wanted
    print(f"{'PASS' if passed == wanted else 'FAIL'} case {name}: o on the latest read register down to "
          f"{latest:+.3f} ns, the target {'passed' if passed else 'failed'} it")
print(f"SRAM WINDOW ON THE LATEST READ REGISTER {'FAILED' if failures else 'PASSED'}: "
      f"{failures} of {len(cases)} cases wrong")
sys.exit(1 if failures else 0)
