"""Clock budgets that make targets holds a layout to, against those of a configuration's limits.

Usage: python3 tests/review/grade150_targets.py signoff/lory_aoa_150.limits.toml
"""
import importlib.util
import pathlib
import sys
import tomllib

root = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "scripts"))
spec = importlib.util.spec_from_file_location("check_targets", root / "scripts" / "check_targets.py")
targets = importlib.util.module_from_spec(spec)
spec.loader.exec_module(targets)

limits = tomllib.loads((root / sys.argv[1]).read_text())
periods = {}
for clock in limits["timing"]["clock"]:
    if "func" in clock.get("modes", ["func"]):
        periods.setdefault(clock["name"], clock["period_ns"])

# BUDGETS THAT THE STEP USES
# A step that derives its budgets from a period is asked at the limits' period, one with fixed
# budgets is read as it stands.
if hasattr(targets, "clock_budgets"):
    port_offset, skew, sram_offset = targets.clock_budgets(periods["clk"])
else:
    port_offset, skew, sram_offset = targets.PORT_OFFSET_MAX_NS, targets.SKEW_MAX_NS, targets.SRAM_OFFSET_MAX_NS

# BUDGETS OF THE SPECIFICATION, SECTION CLOCK BUDGETS
wanted = {
    "clk port registers off the mean": (port_offset["clk"], 0.02 * periods["clk"]),
    "clk skew at the registers": (skew["clk"], 0.04 * periods["clk"]),
    "SRAM clock pins from the register mean": (sram_offset, 0.03 * periods["clk"]),
    "hclk port registers off the mean": (port_offset["hclk"], 0.02 * periods["hclk"]),
    "hclk skew at the registers": (skew["hclk"], 0.04 * periods["hclk"]),
}
failures = 0
for name, (used, budget) in wanted.items():
    passed = abs(used - budget) < 0.0005
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {name}: make targets holds {used:.3f} ns, "
          f"the limits' clk at {periods['clk']} ns give {budget:.3f} ns")
print(f"TARGET BUDGETS {'FAILED' if failures else 'PASSED'}: {failures} of {len(wanted)} differ")
sys.exit(1 if failures else 0)
