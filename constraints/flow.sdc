# CLOCKS
# clk runs at the grade's period, CLK_PERIOD_NS where the sign-off mode or the flow sets it
# and 7.518 ns otherwise. The scan budgets and the crossing bounds follow it.
set clk_period [expr {[info exists ::env(CLK_PERIOD_NS)] ? $::env(CLK_PERIOD_NS) : 7.518}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# PORT BUDGETS
# scan_en and scan_mode stay free, so that the shift paths and the reset bypass get hold repair
# at the functional clocks.
set beat_delay 2.7
set sign_delay 3.4
set ready_delay 2.7
set record_delay 3.8
set ahb_delay 10.0
set core_scan_delay [expr {0.4 * $clk_period}]
set ahb_scan_delay [expr {0.4 * 20.0}]

# SHARED CONSTRAINTS
# The layout flow reads a copy of this file in a folder of its own, so the shared part is found
# beside the original that SDC_FILE names. Other tools read it from the project's root.
set shared constraints/common.sdc
if {[info exists ::env(SDC_FILE)] && [file exists [file join [file dirname $::env(SDC_FILE)] common.sdc]]} {
    set shared [file join [file dirname $::env(SDC_FILE)] common.sdc]
}
source $shared

# REPAIR SLEW
# The layout's repair holds every pin to 0.6 ns of transition, under the library's own limits,
# so that a weak gate on a wide fanout (release 1.2's o21ai_1 in the search, 71 fF at 1.09 ns) is
# buffered by the repair rather than left to the placement. Sign-off's modes keep the library's
# limits.
set_max_transition 0.6 [current_design]

# CORE RESET
# rst_n is timed as a clk input with no delay, so that its bypass paths of shift mode get
# recovery and removal repair and the synchronizer inputs are bounded by the clk period.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
