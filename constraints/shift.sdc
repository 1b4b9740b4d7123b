# CLOCKS
# The crossing bounds of the shared part keep one functional clk period, the grade's, so
# clk_period is read as in func while clk itself shifts at 40 ns.
set clk_period [expr {[info exists ::env(CLK_PERIOD_NS)] ? $::env(CLK_PERIOD_NS) : 7.518}]
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# MODE
# Scan shift holds the reset synchronizers bypassed. scan_en is left free, so that its paths to
# the scan flops and to the clock gates' test enables are timed with the tester's budget, and
# the functional paths behind the scan multiplexers are timed at the shift clocks as well.
set_case_analysis 1 [get_ports scan_mode]

# PORT BUDGETS
# The tester gets 40% of the shift period at every port.
set beat_delay 16.0
set sign_delay 16.0
set ready_delay 16.0
set record_delay 16.0
set ahb_delay 16.0
set core_scan_delay 16.0
set ahb_scan_delay 16.0

# SHARED CONSTRAINTS
# The layout flow reads a copy of this file in a folder of its own, so the shared part is found
# beside the original that SDC_FILE names. Other tools read it from the project's root.
set shared constraints/common.sdc
if {[info exists ::env(SDC_FILE)] && [file exists [file join [file dirname $::env(SDC_FILE)] common.sdc]]} {
    set shared [file join [file dirname $::env(SDC_FILE)] common.sdc]
}
source $shared

# SCAN ENABLE
# Chain 8 shifts on hclk, so scan_en also gets the tester's budget against hclk, and the flops
# and gates of each half are timed against their own clock. A path from scan_en's clk budget to
# the hclk flops, or the reverse, is a crossing, so every path from the port is also bounded as
# one that counts the port delay, as rst_n's below. The bound, the port budget and one clk
# period, ends well inside the shift period, so it is tighter than the setup check that it
# replaces on a path within one clock.
set_input_delay {*}$ahb_clock -max $ahb_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$ahb_clock -min 0 -add_delay [get_ports scan_en]
set_max_delay [expr {$core_scan_delay + $crossing_bound}] -ignore_clock_latency -from [get_ports scan_en]

# CORE RESET
# The tester drives rst_n as a clk input, and the bypass takes it straight to the reset pins of
# both halves. Its path into the hclk half is a crossing whose bound counts the port delay.
set_input_delay {*}$core_clock -max 16.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_max_delay [expr {16.0 + $crossing_bound}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
