"""Power on the workload at 150 MHz from release 1.2's groups (run record New base of release 1.2).

The energy of a clk cycle stays the same, so the clk groups scale with the clock. The hclk side
(0.12 mW in the specification's count) and leakage do not.
Usage: python3 tests/review/grade150_power.py
"""
SCALE = 7.518 / 6.667
GOAL_MW = 27.0

# Sign-off's power table of the whole run of commit 4361548, by group (mW)
GROUPS = {
    "Tap bank, history, input": 13.28,
    "SRAM wrappers with macros": 0.83,
    "Frame control, registers, bridge": 0.47,
    "Record": 0.02,
    "Unload": 0.01,
    "Finder, drift corrector, search": 0.16,
    "Memory access, AHB, reset": 0.33,
    "Clock tree and gates (top)": 4.91,
    "Repair and port buffers (top)": 0.57,
}
HCLK_SIDE_MW = 0.12
BANK_COMBINATIONAL_MW = 2.46

total = 0.0
for name, power in GROUPS.items():
    fixed = HCLK_SIDE_MW if name.startswith("Memory access") else 0.0
    scaled = (power - fixed) * SCALE + fixed
    total += scaled
    print(f"{name:36s} {power:6.2f} {scaled:6.2f}")
sizing = BANK_COMBINATIONAL_MW * SCALE / 3.0
print(f"{'Total':36s} {sum(GROUPS.values()):6.2f} {total:6.2f}")
print(f"scale {SCALE:.4f}; a third more bank logic {sizing:.2f} mW gives {total + sizing:.2f} mW; "
      f"goal {GOAL_MW} mW, margin {GOAL_MW - total - sizing:.2f} mW")
