# CLOCKS
# clk runs at the grade's period, CLK_PERIOD_NS where the sign-off mode or the flow sets it
# and 7.518 ns otherwise. The scan budgets and the crossing bounds follow it.
set clk_period [expr {[info exists ::env(CLK_PERIOD_NS)] ? $::env(CLK_PERIOD_NS) : 7.518}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# MODE
# Functional mode holds scan shift and the reset synchronizer bypass off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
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

# CORE RESET
# rst_n is asynchronous and reaches only the first stages of the reset synchronizers of both
# halves. It gets no port delay, and its paths are bounded like the clock domain crossings.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
